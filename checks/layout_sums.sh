#!/usr/bin/env bash
# Layout sums of a release
set -uo pipefail
cd "$(dirname "$0")/.."

# Sum one view; a GDS is summed with its header dates zeroed, since the writer stamps them
view_sum() {
    case "$1" in
        *.gds) python3 checks/gds_sum.py "$1" 2> /dev/null | cut -d' ' -f1 ;;
        *) sha256sum "$1" | cut -d' ' -f1 ;;
    esac
}

mode=${1:?write or check}
shift

# Write the sums of the views under a checkout
if [[ "$mode" == write ]]; then
    root=${1:?checkout}
    shift
    commit=$(git -C "$root" rev-parse --short HEAD)
    echo "# Written by make layout-sums from a checkout of commit $commit after make final."
    echo "# A GDS is summed by checks/gds_sum.py, with the dates of its headers set to zero."
    for path in "$@"; do
        [[ -f "$root/$path" ]] || { echo "missing: $root/$path" >&2; exit 1; }
        sum=$(view_sum "$root/$path")
        [[ -n "$sum" ]] || { echo "no sum for $root/$path" >&2; exit 1; }
        echo "$sum  $path"
    done
    exit 0
fi

# Check the views under a build root against committed sums
sums=${1:?committed sums}
root=${2:-.}
status=0
count=0
while read -r want path; do
    [[ -z "$want" || "$want" == \#* ]] && continue
    count=$((count + 1))
    if [[ ! -f "$root/$path" ]]; then
        echo "missing: $path"
        status=1
        continue
    fi
    got=$(view_sum "$root/$path")
    if [[ "$got" == "$want" ]]; then
        echo "equal: $path"
    else
        echo "differs: $path (${got:-no sum})"
        status=1
    fi
done < "$sums"
if [[ $count -eq 0 ]]; then
    echo "no sums in $sums"
    status=1
fi
if [[ $status -eq 0 ]]; then
    echo "LAYOUT SUMS PASS: $count views equal to $sums"
else
    echo "LAYOUT SUMS FAIL against $sums"
fi
exit $status
