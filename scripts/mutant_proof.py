#!/usr/bin/env python3
"""Sequential equivalence of a planted mutant with the part's RTL at the outputs of one module.

    mutant_proof.py MUTANT SOURCES WORK [TIME_LIMIT]
    mutant_proof.py --list

SOURCES is the part's RTL copy (build/gated12/src), WORK a fresh folder. The mutant is planted by the
project's own mutant script in a copy of SOURCES. Exit 0 with a PROOF PASS line, 1 with PROOF FAIL or
PROOF UNDECIDED, 2 if the proof could not run.
"""

import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

PORT_FILES = ["clock_gate.sv", "ecc_encode.sv", "ecc_decode.sv", "ahb_port.sv"]
REGISTER_FILES = ["clock_gate.sv", "control_registers.sv"]
RESET_FILES = ["sync_2ff.sv", "reset_control.sv"]

# mutant: (claim, mutant script, module, its RTL files, parameter sets other than NUM_BANKS)
# A mutant whose claim is "different" is caught by a bench and must fail its proof, as the proof's self-test.
PROOFS = {
    "front_end_second_error": ("equivalent", "gating_mutant.py", "ahb_port", PORT_FILES,
                               [{"PORT_ID": 0}, {"PORT_ID": 1}]),
    "element_reset": ("equivalent", "gating_mutant.py", "control_registers", REGISTER_FILES, [{}]),
    "power_good_meta_high": ("equivalent", "reset_mutant.py", "reset_control", RESET_FILES, [{}]),
    "buffer_fields": ("different", "gating_mutant.py", "ahb_port", PORT_FILES, [{"PORT_ID": 0}]),
    "element_write": ("different", "gating_mutant.py", "control_registers", REGISTER_FILES, [{}]),
    "front_rstn_raw": ("different", "reset_mutant.py", "reset_control", RESET_FILES, [{}]),
}

# Harness of each module: reset phase, functional mode and the compare
HARNESS = {
    "ahb_port": ("-DDRAIN_RESET", "proof_front_clear.sv"),
    "control_registers": ("", "proof_front_clear.sv"),
    "reset_control": ("", "proof_reset_control.sv"),
}

FLOP_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}


def yosys_script(files, module, parameters, harness):
    lines = []
    for copy in ("gold", "gate"):
        overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
        lines += [
            f"read_slang --top {module} {overrides} {CASES_DIR / 'proof_gate_cell.sv'} "
            + " ".join(str(Path(copy) / "rtl" / name) for name in files),
            f"hierarchy -check -top {module}",
            "opt_clean",
            f"rename {module} {copy}",
            f"design -stash {copy}",
        ]
    lines = ["plugin -i slang"] + lines + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
        f"read_verilog -sv -formal {CASES_DIR / 'proof_harness.sv'}",
        f"read_verilog -sv -formal {harness[0]} {CASES_DIR / harness[1]}",
        "hierarchy -check -top proof_top",
        "proc",
        "flatten",
        "setundef -undriven -expose",
        "opt_clean",
        "write_rtlil miter_raw.il",
    ]
    return "\n".join(lines) + "\n"


def share_power_up(text):
    """Adds an assumption that every register of the mutant starts as its namesake in the RTL.

    Uninitialized registers start free in the proof, each copy on its own. A flop that no reset reaches (the
    read return and buffer data, for example) would then differ between the copies from the start, which is
    no behaviour of one part, so both copies take one power-up state.
    """
    flops = {}
    for match in re.finditer(r"^  cell (\$\w+) (\S+)\n(.*?)^  end\n", text, re.M | re.S):
        if match.group(1) not in FLOP_CELLS:
            continue
        output = re.search(r"^    connect \\Q (.+)$", match.group(3), re.M).group(1)
        width = int(re.search(r"^    parameter \\WIDTH (\d+)$", match.group(3), re.M).group(1))
        flops[output] = width
    gold = [q for q in flops if ".gold." in q and ".gate." not in q]
    pairs = []
    for output in gold:
        namesake = output.replace(".gold.", ".gate.")
        if flops.get(namesake) == flops[output]:
            pairs.append((output, namesake))
    shared = sum(flops[q] for q, _ in pairs)
    gold_only = sorted(set(gold) - {q for q, _ in pairs})
    gate_only = sorted(q for q in flops if ".gate." in q and q not in {n for _, n in pairs})
    if not pairs:
        return text, shared, gold_only, gate_only
    cells = f"""  wire $power_up_first
  wire $power_up_same
  cell $initstate $power_up_initstate
    connect \\Y $power_up_first
  end
  cell $eq $power_up_eq
    parameter \\A_SIGNED 0
    parameter \\A_WIDTH {shared}
    parameter \\B_SIGNED 0
    parameter \\B_WIDTH {shared}
    parameter \\Y_WIDTH 1
    connect \\A {{ {' '.join(q for q, _ in pairs)} }}
    connect \\B {{ {' '.join(n for _, n in pairs)} }}
    connect \\Y $power_up_same
  end
  cell $assume $power_up_assume
    connect \\A $power_up_same
    connect \\EN $power_up_first
  end
"""
    top = re.search(r"^module \\proof_top\n.*?^end\n", text, re.M | re.S)
    if top is None:
        raise SystemExit("mutant proof: no module proof_top in the miter")
    end = top.end() - len("end\n")
    return text[:end] + cells + text[end:], shared, gold_only, gate_only


def differing_outputs(trace):
    """Names the miter outputs that differ at the last step of a counterexample trace."""
    codes = {}
    values = {}
    scope = []
    with open(trace) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = words[4]
                if re.match(r"(gold|gate)_", name) and scope and scope[-1] == "u_miter":
                    codes.setdefault(words[3], []).append(name)
            elif words[0][0] in "bB" and len(words) == 2 and words[1] in codes:
                for name in codes[words[1]]:
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                for name in codes[words[0][1:]]:
                    values[name] = words[0][0]
    return sorted(name[5:] for name in values
                  if name.startswith("gold_") and values.get("gate_" + name[5:]) not in (None, values[name]))


def run_variant(work, module, files, parameters, time_limit):
    work.mkdir(parents=True)
    (work / "gold").symlink_to(work.parent / "gold")
    (work / "gate").symlink_to(work.parent / "gate")
    (work / "miter.ys").write_text(yosys_script(files, module, parameters, HARNESS[module]))
    build = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-s", "miter.ys"], cwd=work,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if build.returncode != 0:
        return "ERROR", f"yosys ended with exit {build.returncode} ({work / 'yosys.log'})"
    text, shared, gold_only, gate_only = share_power_up((work / "miter_raw.il").read_text())
    (work / "miter.il").write_text(text)
    note = f"{shared} register bits start alike"
    if gold_only or gate_only:
        note += f", own registers: RTL {len(gold_only)}, mutant {len(gate_only)}"
    (work / "registers.txt").write_text("".join(f"RTL only {q}\n" for q in gold_only)
                                        + "".join(f"mutant only {q}\n" for q in gate_only))

    shutil.copy(CASES_DIR / "mutant_proof.sby", work / "proof.sby")
    # The solver runs in a process group of its own, so a time-out ends all of it
    proof = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, start_new_session=True,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        output, _ = proof.communicate(timeout=time_limit)
    except subprocess.TimeoutExpired:
        os.killpg(proof.pid, signal.SIGKILL)
        proof.communicate()
        return "UNDECIDED", f"no answer in {time_limit} s; {note}"
    (work / "sby.log").write_text(output)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
    status = done[-1][0] if done else None
    if status == "PASS" and proof.returncode == 0:
        return "PASS", note
    if status == "FAIL":
        traces = sorted(work.glob("proof/engine_*/trace.vcd"))
        outputs = differing_outputs(traces[0]) if traces else []
        where = f"trace {traces[0]}" if traces else "no trace"
        return "FAIL", f"outputs {' '.join(outputs) or 'unnamed'} differ; {where}; {note}"
    return "UNDECIDED", f"sby status {status or 'none'}, exit {proof.returncode}; {note}"


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for mutant, (claim, script, module, _, _) in PROOFS.items():
            print(f"{mutant}\t{claim}\t{module}\t{script}")
        return 0
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in PROOFS:
        print(f"usage: mutant_proof.py {{{'|'.join(PROOFS)}}} SOURCES WORK [TIME_LIMIT]", file=sys.stderr)
        return 2
    mutant, sources, work = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]).resolve()
    time_limit = int(sys.argv[4]) if len(sys.argv) == 5 else 300
    _, script, module, files, parameter_sets = PROOFS[mutant]
    for tool in ("yosys", "sby"):
        if shutil.which(tool) is None:
            print(f"PROOF ERROR {mutant}: {tool} not found")
            return 2

    # RTL copy and the planted mutant
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copytree(sources / "rtl", work / "gold" / "rtl")
    shutil.copytree(sources / "rtl", work / "gate" / "rtl")
    plant = subprocess.run([sys.executable, str(CASES_DIR / script), mutant, str(work / "gate")])
    if plant.returncode != 0:
        print(f"PROOF ERROR {mutant}: the mutant was not planted")
        return 2
    banks = re.search(r"^  parameter int NUM_BANKS = (\d+)$", (sources / "rtl" / "sram_subsystem.sv").read_text(),
                      re.M)
    if banks is None:
        print(f"PROOF ERROR {mutant}: no NUM_BANKS in {sources}/rtl/sram_subsystem.sv")
        return 2

    verdicts = []
    labels = []
    begin = time.monotonic()
    for parameters in parameter_sets:
        if "NUM_BANKS" in (work / "gold" / "rtl" / files[-1]).read_text():
            parameters = {"NUM_BANKS": int(banks.group(1)), **parameters}
        label = ",".join(f"{name}={value}" for name, value in parameters.items()) or "no parameters"
        start = time.monotonic()
        status, note = run_variant(work / ("_".join(f"{n}{v}" for n, v in parameters.items()) or "proof"),
                                   module, files, parameters, time_limit)
        seconds = time.monotonic() - start
        print(f"{mutant} at the outputs of {module} ({label}): {status} in {seconds:.0f} s, {note}")
        verdicts.append(status)
        labels.append(label)

    if all(status == "PASS" for status in verdicts):
        print(f"PROOF PASS {mutant} at the outputs of {module} ({'; '.join(labels)}) in "
              f"{time.monotonic() - begin:.0f} s")
        return 0
    if "ERROR" in verdicts:
        print(f"PROOF ERROR {mutant}")
        return 2
    print(f"PROOF {'FAIL' if 'FAIL' in verdicts else 'UNDECIDED'} {mutant}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
