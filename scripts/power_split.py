#!/usr/bin/env python3
"""Split a sign-off power run by class, memory access duty and flop hold share.

Reads one sign-off power folder (power/instances.tsv, the macro Liberty
copies power/macro*.lib) and the workload activity that it was computed
with (activity/activity.tcl), and prints reStructuredText tables:

* power by class: each macro type with its clock pins apart from its
  other pins, the fixed per-macro figures of the limits, flops, lockup
  latches, clock gates, clock buffers and the other logic;
* each macro's access duty, read and write ports apart: the static
  probability of its enable pin over the workload, which is the share of
  cycles with an access where the enable comes from registers;
* for each unit, the share of flop clock edges at which D equals Q: one
  less the output's toggles over the clock's rising edges at that flop;
* the most that gating each macro clock on its access can save, and the
  most that register gating in each unit can save.

Exits non-zero on a missing file, an unparsed activity line, a macro
instance without a clock pin activity, or a class sum that differs from
the instance sum.
"""

import argparse
import collections
import gzip
import re
import sys


def die(msg):
    print(f"power_split: {msg}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as fh:
        for line in fh:
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                # the annotation loop that closes the file
                break
            m = pat.match(line)
            if not m:
                die(f"unparsed activity line: {line[:120]}")
            name = m.group(1).replace("\\", "")
            act[name] = (float(m.group(2)), float(m.group(3)))
    return act


def read_clock_energy(libs):
    """cell -> {clock pin: energy per edge in pJ}"""
    energy = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as fh:
            text = fh.read()
        for cm in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = cm.group(1)
            body = text[cm.end():]
            nxt = re.search(r'\n\s*cell\s*\(', body)
            if nxt:
                body = body[:nxt.start()]
            pins = {}
            for pm in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pbody = body[pm.end():]
                pn = re.search(r'\n\s*pin\s*\(', pbody)
                if pn:
                    pbody = pbody[:pn.start()]
                if not re.search(r'clock\s*:\s*true', pbody):
                    continue
                rise = re.search(r'rise_power\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^",]+)', pbody)
                fall = re.search(r'fall_power\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^",]+)', pbody)
                if not rise and not fall:
                    # a hardened block's view: its power is its own run's
                    continue
                if not rise or not fall:
                    die(f"{lib}: clock pin {pm.group(1)} of {cell} has one internal power table")
                pins[pm.group(1)] = (float(rise.group(1)) + float(fall.group(1))) / 2.0
            if pins:
                energy[cell] = pins
    return energy


def read_fixed(limits):
    fixed = {}
    with open(limits) as fh:
        for line in fh:
            m = re.match(r'\s*macro_mw\s*=\s*\{(.*)\}', line)
            if m:
                for item in m.group(1).split(","):
                    k, v = item.split("=")
                    fixed[k.strip()] = float(v)
    return fixed


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_sorter" and len(parts) > 4 and parts[1].startswith("g_heap"):
        lev = parts[4]
        if lev.startswith("g_flop_level"):
            return "u_sorter heap flop levels"
        if lev.startswith("g_macro_level"):
            return "u_sorter heap macro levels"
        return "u_sorter heap other"
    if len(parts) == 1:
        return "(top of level)"
    return parts[0]


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    sep = "  ".join("=" * w for w in widths)
    out = [sep, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), sep]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    out.append(sep)
    return "\n".join(out)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--run", required=True, help="sign-off run folder (power/, activity/)")
    ap.add_argument("--limits", required=True, help="the level's limits file (fixed macro figures)")
    ap.add_argument("--clock-hz", type=float, default=1.4e9)
    ap.add_argument("--label", default="")
    args = ap.parse_args()

    inst_path = f"{args.run}/power/instances.tsv"
    act = read_activity(f"{args.run}/activity/activity.tcl")
    import glob
    libs = sorted(glob.glob(f"{args.run}/power/macro*.lib"))
    if not libs:
        die("no macro Liberty copies in the power folder")
    energy = read_clock_energy(libs)
    fixed = read_fixed(args.limits)

    classes = collections.OrderedDict()
    def add(k, w):
        classes[k] = classes.get(k, 0.0) + w

    total = 0.0
    macros = []
    flops = []
    hard = {}
    with open(inst_path) as fh:
        head = fh.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            die(f"unexpected header in {inst_path}")
        for line in fh:
            f = line.rstrip("\n").split("\t")
            if len(f) != 6:
                die(f"unparsed instance line: {line[:120]}")
            name, cell = f[0], f[1]
            tot = float(f[5]) * 1e3
            total += tot
            if cell in energy:
                clk = 0.0
                for pin, e in energy[cell].items():
                    key = f"{name}.{pin}"
                    if key not in act:
                        die(f"no activity for {key}")
                    clk += act[key][0] * e * 1e-12 * 1e3
                add(f"{cell} clock pins", clk)
                add(f"{cell} other pins", tot - clk)
                macros.append((name, cell, tot, clk))
            elif cell.startswith(("SDF", "DFF")):
                add("flops", tot)
                flops.append((name, cell, float(f[2]) * 1e3))
            elif cell.startswith(("DLL", "DHL")):
                add("lockup latches", tot)
            elif cell.startswith("ICG"):
                add("clock gates", tot)
            elif name.startswith(("clkbuf", "clkload")):
                add("clock buffers", tot)
            elif "ASAP7" not in cell:
                # a hardened block: the limits give no fixed figure for it
                hard[name] = (cell, tot)
                add(f"block {cell}", tot)
            else:
                add("other logic", tot)

    nfixed = collections.Counter(c for _, c, _, _ in macros)
    fixed_mw = 0.0
    for cell, n in sorted(nfixed.items()):
        if cell in fixed:
            add(f"{cell} fixed figure ({n} x {fixed[cell]} mW)", n * fixed[cell])
            fixed_mw += n * fixed[cell]
    if abs(sum(classes.values()) - total - fixed_mw) > 1e-6:
        die("class sum differs from instance sum")

    print(f"Power by class {args.label}".strip())
    print()
    rows = [[k, f"{v:.2f}", f"{100 * v / (total + fixed_mw):.1f}"] for k, v in classes.items()]
    rows.append(["total", f"{total + fixed_mw:.2f}", "100.0"])
    print(table(["class", "mW", "%"], rows))
    print()

    # ---- duties
    fclk = args.clock_hz
    drows = []
    save = 0.0
    for name, cell, tot, clk in macros:
        pins = energy[cell]
        if "rclk" in pins:
            dr = act.get(f"{name}.ren_in")
            dw = act.get(f"{name}.wen_in")
            if dr is None or dw is None:
                die(f"no enable activity for {name}")
            er = pins["rclk"] * 1e-12 * 2 * fclk * 1e3
            ew = pins["wclk"] * 1e-12 * 2 * fclk * 1e3
            s = er * (1 - dr[1]) + ew * (1 - dw[1])
            drows.append([name, cell, f"{dr[1]:.3f}", f"{dw[1]:.3f}", f"{clk:.2f}", f"{s:.2f}"])
        else:
            dc = act.get(f"{name}.ce_in")
            dw = act.get(f"{name}.we_in")
            if dc is None or dw is None:
                die(f"no enable activity for {name}")
            e = pins["clk"] * 1e-12 * 2 * fclk * 1e3
            s = e * (1 - dc[1])
            drows.append([name, cell, f"{dc[1]:.3f} (ce)", f"{dw[1]:.3f} (we)", f"{clk:.2f}", f"{s:.2f}"])
        save += s
    print(f"Macro access duty over the workload {args.label}".strip())
    print()
    print(table(["instance", "macro", "read duty", "write duty", "clock mW", "most saved mW"], drows))
    print()
    print(f"Most that memory clock gating saves: {save:.2f} mW of {total + fixed_mw:.2f} mW "
          f"({100 * save / (total + fixed_mw):.1f}%)")
    print()

    # ---- D equals Q
    per = collections.OrderedDict()
    for name, cell, internal in flops:
        ck = act.get(f"{name}.CLK")
        q = act.get(f"{name}.QN") or act.get(f"{name}.Q")
        if ck is None or q is None:
            die(f"no activity for flop {name}")
        edges = ck[0] / 2.0
        toggles = min(q[0], edges)
        u = unit_of(name)
        d = per.setdefault(u, [0, 0.0, 0.0, 0.0, 0.0])
        d[0] += 1
        d[1] += edges
        d[2] += toggles
        d[3] += internal
        d[4] += internal * ((edges - toggles) / edges if edges > 0 else 0.0)
    qrows = []
    qsave = 0.0
    for u, (n, edges, tog, internal, s) in sorted(per.items(), key=lambda kv: -kv[1][3]):
        share = (edges - tog) / edges if edges > 0 else 1.0
        qrows.append([u, n, f"{edges / fclk / n:.3f}", f"{100 * share:.1f}", f"{internal:.2f}", f"{s:.2f}"])
        qsave += s
    print(f"Flops by unit: clock edges at which D equals Q {args.label}".strip())
    print()
    print(table(["unit", "flops", "edges per cycle", "D = Q %", "flop internal mW", "most saved mW"], qrows))
    print()
    print(f"Most that register clock gating saves (flop internal power on edges with D = Q, "
          f"gates and tree not counted): {qsave:.2f} mW")


if __name__ == "__main__":
    main()
