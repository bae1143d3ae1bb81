# Netlist with m_axis_tvalid taken off its reset

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
PORT = "m_axis_tvalid"
HOLD_NET = "reset_hold"
HOLD_CELL = "reset_hold_mux"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: mutate.py NETLIST.v BROKEN.v")
    with open(sys.argv[1]) as source:
        text = source.read()
    if re.search(rf"\b({HOLD_NET}|{HOLD_CELL})\b", text):
        raise SystemExit(f"four-state: {sys.argv[1]} already uses the name {HOLD_NET}")

    # map every driven net to its cell
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (match, pins)

    # walk back from the port through buffers to the flop
    net = PORT
    while True:
        if net not in drivers:
            raise SystemExit(f"four-state: {PORT} is not driven by a cell in {sys.argv[1]}")
        match, pins = drivers[net]
        if not re.match(r"sg13g2_(buf|dlygate)", match.group(1)):
            break
        net = pins["A"]
    kind, name = match.group(1), match.group(2)
    if not {"RESET_B", "D", "Q"} <= pins.keys():
        raise SystemExit(f"four-state: {PORT} comes from {kind} {plain(name)}, not a flop with reset")

    # check that the reset is a real reset net
    reset = pins["RESET_B"]
    if reset in ("1'b1", "1'h1") or (reset in drivers and drivers[reset][0].group(1) == "sg13g2_tiehi"):
        raise SystemExit(f"four-state: RESET_B of {plain(name)} is already tied high")

    # Tie the reset high and hold the flop while the reset net is low
    # A flop whose reset is only tied off loads the known D of the reset state at the first clk
    # edge in reset and passes. The hold is what the RTL with the reset line deleted synthesizes to.
    hold = (f" wire {HOLD_NET};\n"
            f" sg13g2_mux2_1 {HOLD_CELL} (.A0({pins['Q']}),\n"
            f"    .A1({pins['D']}),\n"
            f"    .S({reset}),\n"
            f"    .X({HOLD_NET}));\n")
    new_pins = {"RESET_B": "1'b1", "D": HOLD_NET}
    body = PIN.sub(lambda pin: f".{pin.group(1)}({new_pins[pin.group(1)]})" if pin.group(1) in new_pins
                   else pin.group(0), match.group(3))
    start = text.rfind("\n", 0, match.start(2)) + 1
    with open(sys.argv[2], "w") as output:
        output.write(text[:start] + hold + text[start:match.start(3)] + body + text[match.end(3):])
    print(f"four-state: broken copy {sys.argv[2]}, {kind} {plain(name)} without reset, "
          f"holding while {plain(reset)} is low")


if __name__ == "__main__":
    main()
