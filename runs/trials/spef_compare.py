"""Net by net comparison of two SPEF files of one netlist: total capacitance and summed resistance.

usage: spef_compare.py estimate.spef extracted.spef out.tsv
"""
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def read(path):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                cap_scale = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_scale = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = fields[1]
                if net.startswith("*"):
                    net = names[net]
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * res_scale
            elif line.startswith("*") and net is None and line[1].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if cap_scale is None or res_scale is None:
        raise SystemExit(f"{path}: no units")
    return nets


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
missing = [n for n in estimate if n not in extracted]
with open(sys.argv[3], "w") as out:
    out.write("net\test_cap_ff\text_cap_ff\test_res_kohm\text_res_kohm\n")
    for net, (cap, res) in estimate.items():
        if net in extracted:
            ecap, eres = extracted[net]
            out.write(f"{net}\t{cap:.4f}\t{ecap:.4f}\t{res:.5f}\t{eres:.5f}\n")
print(f"{len(estimate)} nets estimated, {len(extracted)} extracted, {len(missing)} estimated nets not extracted")
