import re
import sys

# Writes a copy of the top's DEF with three keep-out offences placed relative to the PLL, so that
# the case follows a new floorplan: a control flop in the west halo, the PLL's ref_clk pin wire moved
# east of the pin window, and an M4 wire of rst_n across the east halo.
source, target, lef = sys.argv[1:4]
text = open(source).read()
width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read()).groups())
x, y = (int(v) for v in re.search(r"- u_pll cpr_pll \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text).groups())
right, top = x + round(width * 1000), y + round(height * 1000)

text, moved = re.subn(r"(- u_pll_control\.lock_lost\S* \S+) \+ PLACED \( \d+ \d+ \) \w+",
                      rf"\1 + PLACED ( {x - 8000} {y + 9980} ) N", text, count=1)

moved_wires = 0

def move_wire(match):
    global moved_wires
    if abs(int(match.group(2)) - top) >= 500:
        return match.group(0)
    moved_wires += 1
    return f"NEW M5 ( {right + 2000} {match.group(2)} ) ( * "

def move_pin_wire(match):
    return re.sub(r"NEW M5 \( (\d+) (\d+) \) \( \* ", move_wire, match.group(0))

# The net on the PLL's reference pin, which may be a buffered copy of the port's net.
text, pin_nets = re.subn(r"    - \S+ [^;]*?\( u_pll ref_clk \).*?;\n", move_pin_wire, text, count=1, flags=re.S)
text, wired = re.subn(r"(    - rst_n \( PIN rst_n \)[^;]*?\+ ROUTED [^\n]*\n)",
                      rf"\1      NEW M4 ( {right + 1000} {y + 16796} ) ( {right + 8000} * )\n", text, count=1)
if (moved, pin_nets, wired) != (1, 1, 1) or moved_wires == 0:
    sys.exit(f"damage: not applied (cell {moved}, pin net {pin_nets} with {moved_wires} wires moved, wire {wired})")
open(target, "w").write(text)
