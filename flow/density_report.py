# Density markers of the kit's deck

# Counts the markers of each density rule in the deck's result database and fails on any.
import collections
import pathlib
import sys
import xml.etree.ElementTree as tree

folder = pathlib.Path(sys.argv[1])
databases = sorted(folder.rglob("*.lyrdb"))
if not databases:
    print(f"CHECK FAIL: no density result in {folder}")
    sys.exit(1)
markers = collections.Counter()
for database in databases:
    for item in tree.parse(database).getroot().iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1
for rule, count in sorted(markers.items()):
    print(f"CHECK FAIL: {count} markers of {rule}")
if markers:
    sys.exit(1)
print(f"Density: no markers in {', '.join(database.name for database in databases)}")
