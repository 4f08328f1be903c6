#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a level
# =============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"
MACRO_MODELS = ["models/fakeregfile_128x64.v", "models/fakeram_256x64.v"]
TOP_OWN_CHAINS = [16, 17, 18, 19]
SLICES = 4


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# ---- Chains -----------------------------------------------------------------
def read_chains(stitch_folder):
    """Lengths from the chain table, inversion from the stitch report."""
    table = os.path.join(stitch_folder, "scan_chains.tsv")
    report = os.path.join(stitch_folder, "scan_chains.rpt")
    if not os.path.isfile(table) or not os.path.isfile(report):
        fail(f"no chain table or report in {stitch_folder}")

    members = {}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                continue
            chain, position = int(fields[0]), int(fields[2])
            members.setdefault(chain, []).append((position, fields[3]))
    for chain in members:
        members[chain].sort()
        positions = [position for position, _ in members[chain]]
        if positions != list(range(1, len(positions) + 1)):
            fail(f"chain {chain} in {table} has gaps in its positions")

    inverts = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit():
                chain, length = int(fields[0]), int(fields[2])
                if chain not in members or len(members[chain]) != length:
                    fail(f"chain {chain}: report gives {length} stages, table disagrees")
                inverts[chain] = fields[3] == "yes"
    if set(inverts) != set(members):
        fail(f"chains of {table} and {report} differ")
    return members, inverts


# ---- Netlists ---------------------------------------------------------------
def instance_pattern(name):
    """Netlist text of an instance named as in the chain table."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return re.escape(plain) + r"\s"
    return re.escape("\\" + plain) + r"\s"


def si_net(text, name):
    match = re.search(instance_pattern(name) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
    if not match:
        fail(f"no SI pin found on {name}")
    return match


def break_chain(text, stages, chain):
    """Feeds the middle stage from the SI net of its predecessor, so that one
    stage drops out of the chain."""
    middle = len(stages) // 2
    victim = stages[middle][1]
    skipped = stages[middle - 1][1]
    source = si_net(text, skipped).group(1)
    target = si_net(text, victim)
    print(f"scan shift: chain {chain} broken, {victim} now takes SI from {source}")
    return text[:target.start(1)] + source + text[target.end(1):]


def copy_netlist(source, destination, stage_count, chain_to_break=None, stages=None):
    if not os.path.isfile(source):
        fail(f"no netlist {source}")
    with open(source) as handle:
        text = handle.read()

    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.MULTILINE))
    if scan_flops != stage_count:
        fail(f"{source} holds {scan_flops} scan flops, its chains {stage_count}")

    # Only RVT models exist, and the threshold changes no logic.
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    if chain_to_break is not None:
        broken = break_chain(text, stages, chain_to_break)
        if broken == text:
            fail("the broken netlist equals the original")
        text = broken
    with open(destination, "w") as handle:
        handle.write(text)


# ---- Run --------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["sgu_slice", "sgu_top"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    parser.add_argument("--stage", default="12_final",
                        help="layout stage whose netlists are shifted")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="rewire one SI pin of this slice chain and require the failure")
    arguments = parser.parse_args()

    build = arguments.build
    out = arguments.out or os.path.join(build, "sim", f"scan_{arguments.level}")
    os.makedirs(out, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS)))
    if not cells:
        fail(f"no cell models under {flow_home}")

    slice_members, slice_inverts = read_chains(os.path.join(build, "sgu_slice", "6_scan_stitch"))
    if sorted(slice_members) != list(range(SLICES)):
        fail(f"the slice has chains {sorted(slice_members)}, 0 to 3 expected")
    broken = arguments.break_chain
    if broken is not None and broken not in slice_members:
        fail(f"no slice chain {broken}")

    netlists = [os.path.join(out, "sgu_slice.v")]
    copy_netlist(os.path.join(build, "sgu_slice", arguments.stage, "sgu_slice.v"), netlists[0],
                 sum(len(stages) for stages in slice_members.values()),
                 broken, slice_members.get(broken))

    # The top's netlist holds the slices as black boxes, so the slice's
    # netlist stands in for all four, and chains 0 to 15 run through them.
    settings = {}
    if arguments.level == "sgu_slice":
        for chain in range(SLICES):
            settings[chain] = (len(slice_members[chain]), slice_inverts[chain])
    else:
        top_members, top_inverts = read_chains(os.path.join(build, "sgu_top", "6_scan_stitch"))
        if sorted(top_members) != TOP_OWN_CHAINS:
            fail(f"the top has chains {sorted(top_members)}, 16 to 19 expected")
        netlists.append(os.path.join(out, "sgu_top.v"))
        copy_netlist(os.path.join(build, "sgu_top", arguments.stage, "sgu_top.v"), netlists[1],
                     sum(len(stages) for stages in top_members.values()))
        for chain in range(SLICES * SLICES):
            local = chain % SLICES
            settings[chain] = (len(slice_members[local]), slice_inverts[local])
        for chain in TOP_OWN_CHAINS:
            settings[chain] = (len(top_members[chain]), top_inverts[chain])

    # A broken chain is still checked against its planned length.
    plusargs = []
    for chain, (length, inverts) in sorted(settings.items()):
        plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={int(inverts)}"]

    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in cells + MACRO_MODELS + netlists:
            handle.write(os.path.abspath(path) + "\n")
        for path in ["tests/sgu_scan_checker.sv", f"tests/sgu_scan_{arguments.level[4:]}_tb.sv"]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(out, "sim.log")
    simulator = os.environ.get("SIM_RUN", "tools/simulate.sh").split()
    command = simulator + ["--cells", "--threads", os.environ.get("SIM_THREADS", "4"),
                           file_list, f"sgu_scan_{arguments.level[4:]}_tb", log] + plusargs
    status = subprocess.run(command).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in lines)

    # ---- Verdict ------------------------------------------------------------
    if broken is None:
        if not passed:
            fail(f"{arguments.level}: shift check failed, see {log}")
        print(f"scan shift: {arguments.level} passed, {len(settings)} chains")
        return

    wrong = set()
    clean = set()
    for line in lines:
        match = re.match(r"SCAN chain (\d+): .* (\d+) wrong, (\d+) unknown", line)
        if match:
            chain = int(match.group(1))
            (wrong if int(match.group(2)) + int(match.group(3)) > 0 else clean).add(chain)
    expected = {chain for chain in settings if chain % SLICES == broken and chain < SLICES * SLICES}
    if passed:
        fail(f"the shift check passed a netlist with chain {broken} broken")
    if wrong != expected or len(clean) + len(wrong) != len(settings):
        fail(f"the broken netlist failed on chains {sorted(wrong)}, {sorted(expected)} expected")
    print(f"scan shift: the broken chain {broken} is caught, every other chain passes")


if __name__ == "__main__":
    main()
