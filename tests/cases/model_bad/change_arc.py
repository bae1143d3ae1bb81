# Raise one setup arc of a timing model

import re
import sys

PIN = "s_axis_tvalid"
RAISE_NS = 1.0

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# Find the pin's setup arc to clk
pin = re.search(rf'^    pin\("{re.escape(PIN)}"\) \{{\n(.*?)^    \}}\n', text, re.M | re.S)
if not pin:
    sys.exit(f"change_arc: no pin {PIN} in {source}")
arc = re.search(r'timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;(.*?)\n      \}', pin.group(1), re.S)
if not arc:
    sys.exit(f"change_arc: {PIN} has no setup arc to clk in {source}")

# Raise both constraints of the arc
def raise_value(match):
    return f'values("{float(match.group(1)) + RAISE_NS:.5f}")'

changed, count = re.subn(r'values\("([-0-9.]+)"\)', raise_value, arc.group(1))
if count != 2:
    sys.exit(f"change_arc: the setup arc of {PIN} holds {count} values, not 2")
start = pin.start(1) + arc.start(1)
text = text[:start] + changed + text[start + len(arc.group(1)):]
with open(target, "w") as file:
    file.write(text)
print(f"change_arc: setup of {PIN} to clk raised by {RAISE_NS:.3f} ns")
