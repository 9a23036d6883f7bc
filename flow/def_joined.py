#!/usr/bin/env python3
"""Nets whose pins the parasitics extracted from a DEF leave in more than one piece"""
import sys

# Usage: flow/def_joined.py SPEF
# Prints each split net on a line of its own after "DEF split:", and "DEF joined: N nets" at the end.


def main():
    names = {}
    split = []
    total = 0
    section = None
    net = None
    pins = []
    edges = []
    for line in open(sys.argv[1]):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*NAME_MAP":
            section = "map"
        elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
            names[key] = fields[1]
        elif key == "*D_NET":
            net, pins, edges, section = fields[1], [], [], "net"
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END" and net is not None:
            parent = {}

            def root(node):
                parent.setdefault(node, node)
                while parent[node] != node:
                    parent[node] = parent[parent[node]]
                    node = parent[node]
                return node

            for first, second in edges:
                parent[root(first)] = root(second)
            total += 1
            if len({root(pin) for pin in pins}) > 1:
                split.append(names.get(net, net).replace("\\", ""))
            net = None
        elif section == "*CONN" and key in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES" and len(fields) >= 4:
            edges.append((fields[1], fields[2]))
    for name in split:
        print(f"DEF split: {name}")
    print(f"DEF joined: {total - len(split)} of {total} nets")


if __name__ == "__main__":
    main()
