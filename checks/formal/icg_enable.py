"""Rewrite the kit's clock gates of a flat RTLIL netlist as flop enables, for a proof on one clock.

Usage: icg_enable.py IN.il OUT.il

Each ICGx1_ASAP7_75t_R cell latches ENA | SE while CLK is low and passes CLK while the latch is high, so a
rising-edge flop on its GCLK loads at exactly the rising edges of CLK at which ENA | SE was high just before the
edge: a flop on CLK with that enable. The script removes each clock gate, moves every $dff on its GCLK to CLK as a
$dffe with EN = ENA, and fails on anything else: a gate whose CLK is not the harness clock, whose SE is not tied
low, or whose GCLK drives a cell other than a $dff, and any flop on a clock other than the harness clock.
"""
import re
import sys

CLOCK = "\\clk"
GATE = "\\ICGx1_ASAP7_75t_R"
CELL = re.compile(r"^  cell (\S+) (\S+)$")
CONNECT = re.compile(r"^    connect \\(\S+) (.+)$")


def cells(lines):
    """Yield (start, end, type, name, connections) for each cell; end is the index of its 'end' line."""
    i = 0
    while i < len(lines):
        match = CELL.match(lines[i])
        if match:
            j = i + 1
            while lines[j] != "  end":
                j += 1
            connections = {}
            for line in lines[i + 1:j]:
                connection = CONNECT.match(line)
                if connection:
                    connections[connection.group(1)] = connection.group(2)
            yield i, j, match.group(1), match.group(2), connections
            i = j + 1
        else:
            i += 1


def main(source, target):
    lines = open(source).read().split("\n")
    enables = {}
    drop = set()
    for start, end, kind, name, connections in cells(lines):
        if kind != GATE:
            continue
        if connections.get("CLK") != CLOCK or connections.get("SE") != "1'0":
            sys.exit(f"icg_enable: clock gate {name} has CLK {connections.get('CLK')} and SE {connections.get('SE')}")
        enables[connections["GCLK"]] = connections["ENA"]
        first = start
        while first > 0 and lines[first - 1].startswith("  attribute"):
            first -= 1
        drop.update(range(first, end + 1))
    output = []
    moved = 0
    replaced = {}
    for start, end, kind, name, connections in cells(lines):
        clock = connections.get("CLK")
        for port, signal in connections.items():
            if kind != GATE and signal in enables and not (kind == "$dff" and port == "CLK"):
                sys.exit(f"icg_enable: gated clock {signal} drives {kind} {name} at {port}")
        if kind in ("$dff", "$dffe", "$sdff", "$adff", "$aldff", "$dffsr") and clock not in enables and clock != CLOCK:
            sys.exit(f"icg_enable: flop {name} is on clock {clock}")
        if kind == "$dff" and clock in enables:
            body = [f"  cell $dffe {name}", "    parameter \\EN_POLARITY 1"]
            for line in lines[start + 1:end]:
                if line == f"    connect \\CLK {clock}":
                    body.append(f"    connect \\CLK {CLOCK}")
                    body.append(f"    connect \\EN {enables[clock]}")
                else:
                    body.append(line)
            body.append("  end")
            replaced[start] = (end, body)
            moved += 1
    i = 0
    while i < len(lines):
        if i in drop:
            i += 1
        elif i in replaced:
            end, body = replaced[i]
            output.extend(body)
            i = end + 1
        else:
            output.append(lines[i])
            i += 1
    open(target, "w").write("\n".join(output))
    print(f"icg_enable: {len(enables)} clock gates removed, {moved} flops moved to enables")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
