# Broken scan netlist

import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: mutate.py NETLIST.v BROKEN.v")
    with open(sys.argv[1]) as source:
        text = source.read()

    # pick the first scan flop by name
    flops = {match.group(3): match for match in INSTANCE.finditer(text)}
    if not flops:
        raise SystemExit(f"scan-shift: no scan flop in {sys.argv[1]}")
    name = sorted(flops)[0]
    match = flops[name]
    raw = dict(PIN.findall(match.group(4)))
    pins = {pin: net.strip() for pin, net in raw.items()}
    if not pins.get("SCD") or not pins.get("D") or pins["SCD"] == pins["D"]:
        raise SystemExit(f"scan-shift: {plain(name)} has no distinct SCD and D nets")

    # Move its scan input to its own D net
    # This is the mistake of a stitch that took the wrong pin's net, and it
    # cuts the chain at this flop.
    body = PIN.sub(lambda pin: f".SCD({raw['D']})" if pin.group(1) == "SCD" else pin.group(0), match.group(4))
    with open(sys.argv[2], "w") as output:
        output.write(text[:match.start(4)] + body + text[match.end(4):])
    print(f"scan-shift: broken copy {sys.argv[2]}, SCD of {plain(name)} moved from "
          f"{plain(pins['SCD'])} to {plain(pins['D'])}")


if __name__ == "__main__":
    main()
