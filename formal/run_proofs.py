#!/usr/bin/env python3
"""Formal runs on the top's surviving mutants"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "formal")
BUILD = os.path.join(ROOT, "build", "formal")

# Mutant copies: RTL file, module, and the text edits that make the mutant
MUTANTS = {
    # Survivor 3: bit 0 of the low product's second partial sum stuck at 1
    "rail_low_bit0": ("rtl/cdpd_rail_map.sv", "cdpd_rail_map", "low_product", 0, 1),
    # Survivor 26: bit 1 of the same partial sum stuck at 0
    "rail_low_bit1": ("rtl/cdpd_rail_map.sv", "cdpd_rail_map", "low_product", 1, 0),
    # Control: bit 8 of the same partial sum stuck at 1, which reaches the code
    "rail_low_bit8": ("rtl/cdpd_rail_map.sv", "cdpd_rail_map", "low_product", 8, 1),
    # Survivor 23, as the rail map sees it: the code gate without the pair reset
    "rail_code_gate": ("rtl/cdpd_rail_map.sv", "cdpd_rail_map", [
        ("    .enable    (load[5] || out_valid || rst),",
         "    .enable    (load[5] || out_valid),"),
    ]),
    # Control: the code gate without the last stage's load
    "rail_code_load": ("rtl/cdpd_rail_map.sv", "cdpd_rail_map", [
        ("    .enable    (load[5] || out_valid || rst),",
         "    .enable    (out_valid || rst),"),
    ]),
    # Survivor 13: the BIST checker's valid flag without its reset
    "mbist_check_reset": ("rtl/cdpd_mbist.sv", "cdpd_mbist", [
        ("    if (rst) begin\n      check_valid <= 1'b0;\n      check_value <= 1'b0;\n"
         "    end else begin\n      check_valid <= test_ren;\n",
         "    check_valid <= test_ren;\n    if (rst) begin\n      check_value <= 1'b0;\n"
         "    end else begin\n"),
    ]),
    # Control: the done flag without its reset
    "mbist_done_reset": ("rtl/cdpd_mbist.sv", "cdpd_mbist", [
        ("    if (rst) begin\n      done <= 1'b0;\n      fail <= 1'b0;\n    end else if (start) begin",
         "    if (rst) begin\n      fail <= 1'b0;\n    end else if (start) begin"),
    ]),
    # Survivor 14: the egress output gate without its reset term
    "egress_out_gate": ("rtl/cdpd_engine_egress.sv", "cdpd_engine_egress", [
        ("    .enable    (rst || burst_start || burst_active || out_valid),",
         "    .enable    (burst_start || burst_active || out_valid),"),
    ]),
    # Control: the egress output gate without the burst start
    "egress_out_start": ("rtl/cdpd_engine_egress.sv", "cdpd_engine_egress", [
        ("    .enable    (rst || burst_start || burst_active || out_valid),",
         "    .enable    (rst || burst_active || out_valid),"),
    ]),
    # Survivor 16: the bank load that ignores an abort
    "ctrl_bank_load": ("rtl/cdpd_engine_ctrl.sv", "cdpd_engine_ctrl", [
        ("  assign bank_load    = load && !block_abort && !rst;",
         "  assign bank_load    = load && !rst;"),
    ]),
    # Control: the bank load without the reset
    "ctrl_bank_reset": ("rtl/cdpd_engine_ctrl.sv", "cdpd_engine_ctrl", [
        ("  assign bank_load    = load && !block_abort && !rst;",
         "  assign bank_load    = load && !block_abort;"),
    ]),
    # Control: a bias term of bias * 64 + 129
    "drive_loop_bias_odd": ("rtl/cdpd_drive_loop.sv", "cdpd_drive_loop", [
        ("    bias_term  <= {bias[9], bias, 6'd0} + 17'd128;",
         "    bias_term  <= {bias[9], bias, 6'd0} + 17'd129;"),
    ]),
    # Control: the distributor sends beat 5 of a cancelled block
    "distributor_cancel": ("rtl/cdpd_distributor.sv", "cdpd_distributor", [
        ("          prev_select = commit ? prev_engine : '0;",
         "          prev_select = prev_engine;"),
    ]),
}

# Proofs: sby file, task, expected verdict, what it shows
PROOFS = [
    ("drive_loop", "bias_step", "PASS", "the bias term that the rail maps get is a multiple of 64"),
    ("drive_loop", "bias_odd", "FAIL", "control: a bias term of bias * 64 + 129"),
    ("rail_map", "low_bit0", "PASS", "survivor 3 changes no code"),
    ("rail_map", "low_bit1", "PASS", "survivor 26 changes no code"),
    ("rail_map", "low_bit8", "FAIL", "control: a product bit that reaches the code"),
    ("rail_map", "code_gate_power_on", "FAIL", "survivor 23 changes the code from some power-on states"),
    ("rail_map", "code_gate_held", "PASS", "survivor 23 changes no code once an idle or open code is held"),
    ("rail_map", "code_gate_load", "FAIL", "control: the code gate without the last load"),
    ("mbist", "check_reset", "PASS", "survivor 13 changes no output"),
    ("mbist", "done_reset", "FAIL", "control: the done flag without its reset"),
    ("egress", "out_gate_power_on", "FAIL", "survivor 14 changes the burst from some power-on states"),
    ("egress", "out_gate_held", "PASS", "survivor 14 changes no output once out_data is zero outside a burst"),
    ("egress", "out_start", "FAIL", "control: the output gate without the burst start"),
    ("engine_ctrl", "bank_load", "PASS", "survivor 16 changes no output while load and abort never meet"),
    ("engine_ctrl", "bank_load_reset", "FAIL", "control: the bank load without the reset"),
    ("engine_ctrl", "bank_load_any", "FAIL", "control: survivor 16 with load and abort together"),
    ("distributor", "load_abort", "PASS", "the distributor never sends load and abort to one engine"),
    ("distributor", "cancel_beat", "FAIL", "control: beat 5 sent with the abort of a cancelled block"),
]

# The egress registers that only its own assertions read, on the output gate's clock
EGRESS_CHECKS = {"reset_edges": [0, 1, 2, 3], "reset_seen": [0]}

# Induction runs: the registers that may differ between the copies, every other one is
# checked equal in every step
SAME_EXCEPT = {
    ("rail_map", "low_bit0"): ("cdpd_rail_map", {"product_low": [0], "trimmed": [0]}),
    ("rail_map", "low_bit1"): ("cdpd_rail_map", {"product_low": [1], "trimmed": [1]}),
    ("rail_map", "low_bit8"): ("cdpd_rail_map", {"product_low": list(range(8, 15)), "trimmed": list(range(8, 22))}),
    ("rail_map", "code_gate_held"): ("cdpd_rail_map", {"u_code_gate.u_icg.enable_latch": [0]}),
    ("rail_map", "code_gate_load"): ("cdpd_rail_map", {"u_code_gate.u_icg.enable_latch": [0]}),
    ("egress", "out_gate_held"): ("cdpd_engine_egress", dict(EGRESS_CHECKS, **{"u_out_gate.u_icg.enable_latch": [0],
                                                                             "burst_beat": [0, 1]})),
    ("egress", "out_start"): ("cdpd_engine_egress", dict(EGRESS_CHECKS, **{"u_out_gate.u_icg.enable_latch": [0]})),
}

# Modules whose registers start equal in both copies
STATE_MODULES = {
    "cdpd_rail_map": ["rtl/cdpd_rail_map.sv"],
    "cdpd_mbist": ["rtl/cdpd_mbist.sv"],
    "cdpd_engine_egress": ["rtl/cdpd_engine_egress.sv"],
    "cdpd_engine_ctrl": ["rtl/cdpd_engine_ctrl.sv"],
}

FF_TYPES = re.compile(r"^\$_?(a|s|)(dff|dffe|dffsr|dffsre|sdff|sdffe|sdffce|adff|adffe|aldff|aldffe|dlatch|adlatch|dlatchsr|ff)")


def low_product_edits(bit, value):
    """Force one bit of the low product's second partial sum, as the netlist's mutant does"""
    call = "    product_low    <= partial(drive, gain[3:0]);"
    mutant_call = "    product_low    <= partial_mutant(drive, gain[3:0]);"
    anchor = "  // Add the parts and the bias term, which holds bias * 64 + 128"
    function = (
        "  function automatic logic signed [14:0] partial_mutant(input logic signed [10:0] multiplicand,\n"
        "                                                        input logic [3:0] multiplier);\n"
        "    logic signed [14:0] extended;\n"
        "    logic signed [14:0] sum;\n"
        "    extended = 15'(multiplicand);\n"
        "    sum = (multiplier[0] ? extended : 15'sd0)\n"
        "        + (multiplier[1] ? extended <<< 1 : 15'sd0)\n"
        "        + (multiplier[2] ? extended <<< 2 : 15'sd0);\n"
        f"    sum[{bit}] = 1'b{value};\n"
        "    return sum + (multiplier[3] ? extended <<< 3 : 15'sd0);\n"
        "  endfunction\n\n")
    return [(call, mutant_call), (anchor, function + anchor)]


def make_copy(name):
    """Write the mutant copy of one module under build/formal/copies"""
    entry = MUTANTS[name]
    path, module = entry[0], entry[1]
    edits = entry[2] if isinstance(entry[2], list) else low_product_edits(entry[3], entry[4])
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"run_proofs: edit of {name} matches {count} times in {path}: {old!r}")
        text = text.replace(old, new)
    header = f"module {module} "
    if text.count(header) != 1:
        raise SystemExit(f"run_proofs: module {module} not found once in {path}")
    text = text.replace(header, f"module {module}_mutant ")
    out = os.path.join(BUILD, "copies", f"{name}.sv")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)
    return out


def sv_reference(name):
    """Turn a flattened net name into a hierarchical reference"""
    if name.startswith("\\"):
        name = name[1:]
    return name


def make_state(module, files):
    """List every flop and latch of a module, and assume each flop equal in both copies"""
    out_dir = os.path.join(BUILD, "state")
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, f"{module}.json")
    sources = [os.path.join(FORMAL, "ICGx1_ASAP7_75t_R.sv"), os.path.join(ROOT, "rtl", "cdpd_clock_gate.sv")]
    sources += [os.path.join(ROOT, f) for f in files]
    script = f"read_slang {' '.join(sources)} --top {module}; proc; flatten; opt_clean; write_json {netlist}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit(f"run_proofs: yosys failed on {module}")
    with open(netlist) as handle:
        design = json.load(handle)["modules"][module]

    # Name each register by the net that its outputs drive
    visible = {name: net["bits"] for name, net in design["netnames"].items() if not net["hide_name"]}
    state = []
    for cell in design["cells"].values():
        if not FF_TYPES.match(cell["type"]):
            continue
        bits = cell["connections"]["Q"]
        exact = sorted(name for name, net in visible.items() if net == bits)
        if not exact:
            raise SystemExit(f"run_proofs: a register of {module} drives no net of its own")
        state.append((sv_reference(exact[0]), len(bits), "latch" in cell["type"]))
    state.sort()

    # Leave out the clock gates' latches, which are open at the first step
    lines = [f"assume (gold.{name} == gate.{name});" for name, width, latch in state if not latch]
    with open(os.path.join(out_dir, f"{module}.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"run_proofs: {module}: {len(lines)} registers start equal in both copies", flush=True)
    return state


def make_same(sby, task, state, exclude):
    """Assert that every register bit but the excluded ones stays equal in both copies"""
    lines = []
    for name, width, latch in state:
        if name not in exclude:
            lines.append(f"assert (gold.{name} == gate.{name});")
            continue
        for bit in range(width):
            if bit not in exclude[name]:
                lines.append(f"assert (gold.{name}[{bit}] == gate.{name}[{bit}]);")
    out = os.path.join(BUILD, "same", f"{sby}_{task}.svh")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_proof(proof, timeout):
    """Run one sby task and return its verdict"""
    sby, task, expect, meaning = proof
    work = os.path.join(BUILD, "runs", f"{sby}_{task}")
    start = time.time()
    command = ["sby", "-f", "-d", work, os.path.join(FORMAL, f"{sby}.sby"), task]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=FORMAL,
                               env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # Stop sby and its solvers together
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
    seconds = time.time() - start
    with open(work + ".log", "w") as handle:
        handle.write(output)
    match = re.search(r"DONE \((\w+), rc=", output)
    verdict = match.group(1) if match else "TIMEOUT"

    # Accept a failure only on a check of the design, never on the harness's clock check
    where = ""
    failed = re.search(r"failed assertion \S+ at (\S+?):(\d+)\.\S*( step \d+)?", output)
    if verdict == "FAIL":
        if not failed:
            verdict = "ERROR"
        else:
            where = f"{failed.group(1)}:{failed.group(2)}{failed.group(3) or ''}"
            path = os.path.join(work, "src", failed.group(1))
            line = ""
            if os.path.exists(path):
                with open(path) as handle:
                    line = handle.read().splitlines()[int(failed.group(2)) - 1]
            if not line or "clk == step" in line:
                verdict = "ERROR"
    return sby, task, expect, meaning, verdict, seconds, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tasks", nargs="*", help="sby_file:task to run (default: every proof)")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per proof")
    args = parser.parse_args()

    for name in MUTANTS:
        make_copy(name)
    states = {module: make_state(module, files) for module, files in STATE_MODULES.items()}
    for (sby, task), (module, exclude) in SAME_EXCEPT.items():
        make_same(sby, task, states[module], exclude)

    proofs = [p for p in PROOFS if not args.tasks or f"{p[0]}:{p[1]}" in args.tasks]
    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for sby, task, expect, meaning, verdict, seconds, where in pool.map(lambda p: run_proof(p, args.timeout), proofs):
            ok = verdict == expect
            failures += not ok
            state = "ok  " if ok else "MISS"
            print(f"run_proofs: {state} {sby}:{task:<20} {verdict:<7} expected {expect:<4} {seconds:7.1f} s  {meaning}",
                  flush=True)
            if where:
                print(f"run_proofs:      difference found by {where}", flush=True)
    print(f"run_proofs: {len(proofs) - failures} of {len(proofs)} proofs gave the expected verdict")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
