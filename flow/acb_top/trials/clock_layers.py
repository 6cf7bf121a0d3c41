# Trial: routed clock wire length by layer, leaf nets apart from the rest
# Usage: python3 clock_layers.py DEF
# A leaf net drives the clock pin of a flop; every other clock net drives buffers, gates, SRAMs or partition pins.
# The resistance a micron is the kit's layer figure that the flow's estimates use, weighted by length.

import collections
import re
import sys

RESISTANCE = {"M1": 70.4, "M2": 46.2, "M3": 36.3, "M4": 20.3, "M5": 19.3, "M6": 11.9, "M7": 12.5}


def main():
    units = 1000
    masters = {}
    lengths = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    section = None
    statement = ""
    with open(sys.argv[1]) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                units = int(match.group(1))
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue

            # Note each instance's master
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if match:
                    masters[match.group(1)] = match.group(2)
                continue
            if section != "nets":
                continue

            # Sum each clock net's segments by layer once its statement ends
            statement += " " + text
            if not text.endswith(";"):
                continue
            if "USE CLOCK" in statement:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                leaf = any(pin == "CLK" and re.match(r"(SDF|DFF)", masters.get(inst, "")) for inst, pin in pins)
                kind = "leaf" if leaf else "upper"
                counts[kind] += 1
                for layer, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", statement):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    lengths[kind][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            statement = ""

    # Report each kind
    for kind in ("upper", "leaf"):
        total = sum(lengths[kind].values())
        if not total:
            print(f"clock_layers: no {kind} clock wires in {sys.argv[1]}")
            sys.exit(1)
        shares = ", ".join(f"{layer} {100.0 * length / total:.0f}%" for layer, length in sorted(lengths[kind].items()))
        ohms = sum(RESISTANCE[layer] * length for layer, length in lengths[kind].items()) / total
        print(f"clock_layers: {kind} nets {counts[kind]}, {total / units:.0f} um ({shares}), {ohms:.1f} ohm/um")


main()
