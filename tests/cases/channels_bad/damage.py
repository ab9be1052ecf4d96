import re
import sys

# Writes a copy of the top's DEF with partition 0 moved 3 um west, so that the channel between
# partitions 0 and 1 is 3 um wider than the floorplan's.
source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def move(match):
    return f"{match.group(1)} ( {int(match.group(2)) - 3 * units} {match.group(3)} )"


text, moved = re.subn(r"(- u_tracker_0 tracker \+ (?:FIXED|PLACED)) \( (\d+) (\d+) \)", move, text, count=1)
if moved != 1:
    sys.exit("u_tracker_0 not found")
open(target, "w").write(text)
