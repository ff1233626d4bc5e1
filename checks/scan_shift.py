#!/usr/bin/env python3
"""usage: scan_shift.py NETLIST [--seed N] [--top MODULE]"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

CHAINS = 8
HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s*({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
AND2 = re.compile(r"^AND2x\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
SPARE = re.compile(r"^spare_\d+_")


def fail(text):
    print(f"scan_shift: {text}")
    print("scan_shift FAIL (chains not traced)")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {name: body for name, body in re.findall(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S)}
    if top not in modules:
        fail(f"{path} has no module {top}")

    cells = {}
    alias = {}
    for statement in modules[top].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"assignment not understood: {statement[:80]}")
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"statement not understood: {statement[:80]}")
        master, name, body = match.groups()
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(body)})
    return cells, alias


def root_net(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def trace(cells, alias):
    def root(net):
        return root_net(net, alias)

    # nets that carry scan_en, through buffers and pairs of inverters
    repeated = defaultdict(list)
    for name, (master, pins) in cells.items():
        if (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            repeated[root(pins["A"])].append((root(pins["Y"]), 1 if INVERTER.match(master) else 0))
    polarity = {root("scan_en"): 0}
    queue = deque(polarity)
    while queue:
        net = queue.popleft()
        for out, inverted in repeated.get(net, []):
            if out not in polarity:
                polarity[out] = polarity[net] ^ inverted
                queue.append(out)
    scan_enable = {net for net, inverted in polarity.items() if not inverted}

    # links along which a scan bit moves: net -> (cell, next net, flops, inversions)
    # an AND gate with scan_en on one input passes the other while shifting
    links = defaultdict(list)
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master) and "SI" in pins and "QN" in pins:
            links[root(pins["SI"])].append((name, root(pins["QN"]), 1, 1))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            links[root(pins["A"])].append((name, root(pins["Y"]), 0, 1 if INVERTER.match(master) else 0))
        elif AND2.match(master) and {"A", "B", "Y"} <= set(pins):
            for data, enable in (("A", "B"), ("B", "A")):
                if root(pins[enable]) in scan_enable and root(pins[data]) not in scan_enable:
                    links[root(pins[data])].append((name, root(pins["Y"]), 0, 0))

    chains = []
    for index in range(CHAINS):
        start, end = root(f"scan_in[{index}]"), root(f"scan_out[{index}]")
        parent = {start: None}
        queue = deque([start])
        while queue and end not in parent:
            net = queue.popleft()
            for link in links.get(net, []):
                if link[1] not in parent:
                    parent[link[1]] = (net, link)
                    queue.append(link[1])
        if end not in parent:
            fail(f"scan_in[{index}] reaches scan_out[{index}] through no chain of scan flip-flops, buffers and scan_en gates")
        flops = []
        inversions = 0
        net = end
        while parent[net] is not None:
            net, (name, _, flop, inverted) = parent[net]
            inversions += inverted
            if flop:
                flops.append(name)
        if not flops:
            fail(f"chain {index} holds no scan flip-flop")
        chains.append((list(reversed(flops)), inversions % 2))
    return chains


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", default="jambolan_tlb")
    args = parser.parse_args()

    cells, alias = read_netlist(args.netlist, args.top)
    chains = trace(cells, alias)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    plain_flops = sum(1 for master, _ in cells.values() if PLAIN_FLOP.match(master))
    on_chains = [name for flops, _ in chains for name in flops]

    # Spare flip-flops with every input on a tie cell are unused, and stay off
    # the chains until a revision uses them.
    tie_nets = {root_net(pins[pin], alias) for master, pins in cells.values() if TIE.match(master) for pin in ("H", "L") if pin in pins}
    unused = {name for name in scan_flops - set(on_chains) if SPARE.match(name)
              and all(root_net(cells[name][1].get(pin, ""), alias) in tie_nets for pin in ("CLK", "D", "SE", "SI"))}
    scan_flops -= unused
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flip-flops, {'inverting' if inverted else 'not inverting'}, "
              f"from {flops[0]} to {flops[-1]}")
    print(f"scan flip-flops {len(scan_flops)}, on chains {len(on_chains)}, plain flip-flops {plain_flops}, "
          f"unused spare flip-flops left out {len(unused)}")
    if len(set(on_chains)) != len(on_chains):
        fail("a flip-flop lies on two chains")
    if len(scan_flops) != len(on_chains):
        print(f"scan_shift: {len(scan_flops) - len(on_chains)} scan flip-flops on no chain")
        print(f"scan_shift FAIL ({len(scan_flops) - len(on_chains)} flip-flops not shifted)")
        sys.exit(1)

    # simulation
    work = Path(os.environ.get("WORK", PROJECT / "build/checks/scan_shift"))
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = work / "asap7_cells.v"
    subprocess.run([sys.executable, str(HERE / "xprop_cell_models.py"),
                    f"{flow_home}/platforms/asap7/verilog/stdcell", str(models)], check=True)
    files = work / "files.f"
    files.write_text("\n".join([str(models)] + [str(path) for path in sorted((PROJECT / "models").glob("fakeram*.sv"))]
                               + [os.path.abspath(args.netlist)]) + "\n")
    plusargs = [f"+length{index}={len(flops)}" for index, (flops, _) in enumerate(chains)]
    plusargs += [f"+invert{index}={inverted}" for index, (_, inverted) in enumerate(chains)]
    simulator = os.environ.get("SIM", str(PROJECT / "tools/checks_sim.sh"))
    log = work / f"scan_shift_{args.seed}.log"
    with open(log, "w") as out:
        status = subprocess.run([simulator, str(files), str(HERE / "scan_shift_tb.sv"), "scan_shift_tb",
                                 str(args.seed), "netlist"] + plusargs, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in text.splitlines():
        if "scan_shift:" in line or "rror" in line:
            print(line)

    lengths = [len(flops) for flops, _ in chains]
    summary = f"{len(chains)} chains, {sum(lengths)} flip-flops, lengths {min(lengths)} to {max(lengths)}"
    if status == 0 and re.search(r"^SCAN_SHIFT PASS", text, re.M):
        print(f"scan_shift {summary} PASS")
        sys.exit(0)
    print(f"scan_shift {summary}, simulator exit {status}, log {log} FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
