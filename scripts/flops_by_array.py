#!/usr/bin/env python3
"""Counts the flops of a synthesized netlist by the array that their register names belong to."""

import re
import sys
from collections import Counter

# array, then the register name patterns (after the flow's flattening, with bit indices removed)
ARRAYS = [
    ("walker context write buffer", [r"u_walker\.buffer_.*"]),
    ("staging run table", [r"u_outq\.g_run\..*", r"u_outq\.run_.*"]),
    ("descriptor front FIFO", [r"u_outq\.front.*"]),
    ("staging spare lines", [r"u_outq\.g_spare\..*", r"u_outq\.spare_.*"]),
    ("staging line metadata", [r"u_outq\.g_meta\..*"]),
    ("staging write defer register", [r"u_outq\.defer_.*"]),
    ("descriptor skid", [r"u_outq\.g_held\..*", r"u_outq\.held_.*"]),
    ("line FIFO", [r"u_reassembly\.g_store\..*"]),
    ("residue cache", [r"u_reassembly\.entry.*", r"u_reassembly\.older"]),
    ("carry cache", [r"u_splitter\.entry.*"]),
    ("frame prefetch", [r"u_postq\.ready_frame.*"]),
    ("credit counters and queue", [r"u_credit\..*"]),
    ("output skids and port registers", [r"pay_.*", r"desc_.*", r"cred_.*", r"u_outq\.pending_beat.*",
                                         r"u_ingress\.port_.*", r"u_postq\.port_.*"]),
    ("walker pipeline and live context", [r"u_walker\..*"]),
    ("reassembly pipeline", [r"u_reassembly\..*", r"line"]),
    ("splitter pipeline", [r"u_splitter\..*", r"host_line_.*", r"split_desc_.*"]),
    ("configuration", [r"u_config\..*", r"config_.*", r"response.*"]),
    ("staging read-out and queue control", [r"u_outq\..*"]),
    ("posted buffer FIFO control", [r"u_postq\..*", r"post_frame_.*"]),
    ("ingress, rooms and top-level control", [r"u_ingress\..*", r".*"]),
]


def main():
    flop = re.compile(r"^\s+(DFF\S+|SDF\S+)\s+\\?(\S+)\s+\(")
    counts = Counter()
    total = 0
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = flop.match(line)
            if not match:
                continue
            name = re.sub(r"\$_.*", "", match.group(2))
            name = re.sub(r"\[\d+\]", "", name)
            total += 1
            for array, patterns in ARRAYS:
                if any(re.fullmatch(pattern, name) for pattern in patterns):
                    counts[array] += 1
                    break
    if total == 0:
        sys.exit("no flops found in " + sys.argv[1])
    for array, _ in ARRAYS:
        print(f"{array:36s} {counts[array]:7d}")
    print(f"{'total':36s} {total:7d}")


if __name__ == "__main__":
    main()
