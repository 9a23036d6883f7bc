# Density markers of the kit's deck

# Prints the density of each layer from the deck's log, counts the markers of each density rule
# in its result database and fails on any.
import collections
import pathlib
import sys
import xml.etree.ElementTree as tree

folder = pathlib.Path(sys.argv[1])
databases = sorted(folder.rglob("*.lyrdb"))
if not databases:
    print(f"CHECK FAIL: no density result in {folder}")
    sys.exit(1)

# Print each layer's density from the deck's log
for log in sorted(folder.glob("*_density.log")):
    for line in log.read_text().splitlines():
        if "Density % =" in line:
            print("Density: " + " ".join(line.split(" : ", 1)[-1].split()))

# Count the markers of each rule
markers = collections.Counter()
for database in databases:
    for item in tree.parse(database).getroot().iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1
for rule, count in sorted(markers.items()):
    print(f"CHECK FAIL: {count} markers of {rule}")
if markers:
    sys.exit(1)
print(f"Density: no markers in {', '.join(database.name for database in databases)}")
