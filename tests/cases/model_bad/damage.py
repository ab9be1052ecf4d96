import re
import sys

# Writes a copy of the subsystem's SS model in which the setup tables of ahb_hwdata[0] are 20% longer.
source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'pin\("ahb_hwdata\[0\]"\) \{.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit("damage: no pin ahb_hwdata[0] in " + source)


def scale_setup(group):
    if "setup_rising" not in group.group(0):
        return group.group(0)
    return re.sub(r'values\((.*?)\);', lambda values: 'values(' + re.sub(
        r'-?\d+(?:\.\d+)?', lambda number: f"{float(number.group(0)) * 1.2:.2f}", values.group(1)) + ');',
        group.group(0), flags=re.S)


damaged = re.sub(r'timing\(\) \{.*?\n      \}\n', scale_setup, pin.group(0), flags=re.S)
if damaged == pin.group(0):
    sys.exit("damage: ahb_hwdata[0] has no setup table in " + source)
open(target, "w").write(text[:pin.start()] + damaged + text[pin.end():])
