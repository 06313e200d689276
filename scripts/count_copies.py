#!/usr/bin/env python3
"""Count the redundant register and line buffer copies in a synthesised netlist."""
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"sky130_fd_sc_hd__(sdf|df|edf|sedf)\w*")
COPY_INDEX = re.compile(r"(g_copy\[|_copy\[|_copy)([0-2])(\]?)")

# Triplicated groups that the specification requires, by instance path with the copy index taken out
REQUIRED = [
    "u_port0.u_wdata_copy#", "u_port1.u_wdata_copy#", "u_port2.u_wdata_copy#", "u_port3.u_wdata_copy#",
    "u_miss_ctrl.g_w_copy[#].u_wdata",
    "u_line_buffer.g_write_copy[#].u_write",
    "u_line_buffer.g_fill_copy[#].u_fill",
    "u_line_buffer.g_evict_copy[#].u_evict",
]


def main():
    if len(sys.argv) != 3:
        print("usage: count_copies.py NETLIST LB_ENTRIES")
        return 2
    path, entries = sys.argv[1], int(sys.argv[2])
    text = open(path).read()

    # flops and kept instances in each module
    flops = {}
    children = defaultdict(list)
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1).lstrip("\\"), match.group(2)
        flops[name] = len(FLOP.findall(body))
        for inst in re.finditer(r"^\s+\\?(l2_\w+\$\S+)\s+\\?(\S+)\s*\(", body, re.M):
            children[name].append((inst.group(1), inst.group(2)))

    # kept copies by their path from the top, since a kept unit holds copies of its own
    copies = defaultdict(dict)
    pending = [(top, "") for top in flops if top == "catmint_l2"]
    if not pending:
        print("FAIL no catmint_l2 module in the netlist")
        return 1
    while pending:
        module, prefix = pending.pop()
        for child, instance in children[module]:
            path = prefix + instance
            if child.startswith(("l2_copy_reg$", "l2_lb_entry$")):
                index = COPY_INDEX.search(instance)
                if not index:
                    print(f"FAIL kept instance without a copy index: {path}")
                    return 1
                group = prefix + instance[:index.start(2)] + "#" + instance[index.end(2):]
                copies[group][int(index.group(2))] = flops.get(child, 0)
            else:
                pending.append((child, path + "."))

    failures = 0
    for group, members in sorted(copies.items()):
        counts = [members.get(k) for k in range(3)]
        if None in counts or counts[0] == 0 or len(set(counts)) != 1:
            print(f"FAIL {group}: flops per copy {counts}")
            failures += 1

    entry_groups = [g for g in copies if g.startswith("u_line_buffer.g_entry[")]
    if len(entry_groups) != entries:
        print(f"FAIL line buffer entries with three copies: {len(entry_groups)}, expected {entries}")
        failures += 1
    for group in REQUIRED:
        if group not in copies:
            print(f"FAIL missing triplicated group {group}")
            failures += 1

    print(f"{'PASS' if failures == 0 else 'FAIL'} {len(copies)} groups of three copies, "
          f"{len(entry_groups)} line buffer entries, {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
