import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

BUFFERS = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.pins = {}
        self.masters = {}
        self.driver = {}
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS or "(" not in statement:
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            if not body.strip():
                continue
            pins = dict(CONNECTION.findall(body))
            self.pins[name] = pins
            self.masters[name] = master
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)

    def instances(self, pattern):
        return [name for name, master in self.masters.items() if pattern.match(master)]


def trace_chain(netlist, chain, owner):
    # walk from scan_out back to a scan_in port through flip-flops, buffers and inverters; the
    # flip-flops come out from the last to the first
    net = f"scan_out[{chain}]"
    members = []
    inversions = 0
    faults = []
    while True:
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            source = int(port.group(1))
            if source != chain:
                faults.append(f"chain {chain} starts at scan_in[{source}]")
            break
        if net not in netlist.driver:
            faults.append(f"chain {chain} is cut at net {net or 'none'}, after {len(members)} flip-flops")
            break
        name, pin = netlist.driver[net]
        master = netlist.masters[name]
        if SCAN_FLOPS.match(master) and pin == "QN":
            if name in owner:
                faults.append(f"chain {chain} joins chain {owner[name]} at {name}")
                break
            owner[name] = chain
            members.append(name)
            inversions += 1
            net = netlist.pins[name].get("SI", "")
        elif BUFFERS.match(master):
            net = netlist.pins[name].get("A", "")
        elif INVERTERS.match(master):
            inversions += 1
            net = netlist.pins[name].get("A", "")
        else:
            faults.append(f"chain {chain} is cut at {master} {name}, after {len(members)} flip-flops")
            break
    return members, inversions % 2, faults


def reaches_scan_enable(netlist, net):
    inversions = 0
    for _ in range(64):
        if net == "scan_en":
            return inversions % 2 == 0
        if net not in netlist.driver:
            return False
        name, _ = netlist.driver[net]
        master = netlist.masters[name]
        if BUFFERS.match(master):
            net = netlist.pins[name].get("A", "")
        elif INVERTERS.match(master):
            inversions += 1
            net = netlist.pins[name].get("A", "")
        else:
            return False
    return False


def check_scan_enable(netlist):
    faults = []
    known = {}
    for pattern, kind in ((SCAN_FLOPS, "flip-flop"), (CLOCK_GATES, "clock gate")):
        for name in netlist.instances(pattern):
            net = netlist.pins[name].get("SE", "")
            if net not in known:
                known[net] = reaches_scan_enable(netlist, net)
            if not known[net]:
                faults.append(f"{kind} {name} has SE on {net or 'nothing'}, not scan_en")
    return faults


def write_chains(path, lengths, inverts):
    lines = [
        f"localparam int CHAINS = {len(lengths)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(n) for n in inverts) + "};",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that runs the bench")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    start = time.time()
    netlist = Netlist(arguments.netlist)
    flops = netlist.instances(SCAN_FLOPS)
    owner = {}
    lengths = []
    inverts = []
    faults = []
    for chain in range(arguments.chains):
        members, inverted, chain_faults = trace_chain(netlist, chain, owner)
        lengths.append(len(members))
        inverts.append(inverted)
        faults += chain_faults
    loose = [name for name in flops if name not in owner]
    if loose:
        faults.append(f"{len(loose)} flip-flops on no chain, {loose[0]} first")
    if f"scan_out[{arguments.chains}]" in netlist.driver:
        faults.append(f"more than {arguments.chains} chains")
    faults += check_scan_enable(netlist)
    print(f"scan trace: {len(flops)} flip-flops, {sum(lengths)} on {arguments.chains} chains of "
          f"{min(lengths)} to {max(lengths)}, {sum(inverts)} chains inverting, {time.time() - start:.0f} s")
    for fault in faults[:20]:
        print(f"FAIL trace {fault}")
    if len(faults) > 20:
        print(f"FAIL trace {len(faults) - 20} more faults")
    write_chains(build / "scan_chains.svh", lengths, inverts)
    with open(build / "scan_chains.txt", "w") as report:
        for chain, (length, inverted) in enumerate(zip(lengths, inverts)):
            report.write(f"{chain} {length} {'inverting' if inverted else 'direct'}\n")

    # flush through the simulator
    start = time.time()
    log = build / "scan_shift.log"
    with open(log, "w") as channel:
        try:
            status = subprocess.run(arguments.simulate, shell=True, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            channel.write(f"\ntimed out after {arguments.timeout} s\n")
            status = -1
    output = log.read_text(errors="replace")
    failures = [line for line in output.splitlines() if line.startswith("FAIL chain")]
    summary = [line for line in output.splitlines() if line.startswith("scan shift:")]
    for line in failures + summary:
        print(line)
    print(f"simulation: exit {status}, {time.time() - start:.0f} s, log {log}")

    expected = f"scan shift: {arguments.chains} chains flushed, 0 failed"
    if faults or failures or status != 0 or summary != [expected]:
        if status != 0 and not failures:
            print("\n".join(output.splitlines()[-20:]))
        print(f"FAIL scan_shift {len(faults)} trace faults, {len(failures)} chains failed in simulation")
        return 1
    print(f"PASS scan_shift {arguments.chains} chains of {min(lengths)} to {max(lengths)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
