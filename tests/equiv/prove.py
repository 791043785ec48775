#!/usr/bin/env python3
"""Proofs that surviving mutants of the sign-off mutant check change no output.

    python3 tests/equiv/prove.py            every proof and every control
    python3 tests/equiv/prove.py NAME ...   some of them

Each proof compares the unchanged RTL module with a copy that carries one mutant, made here
from the module's text, in a wrapper of tests/equiv/ that states what is compared, what the
module's inputs are assumed to be, and the helper invariants that the proof needs. Wrapper
wires are tied to the modules' internal registers by name. For the memory enable the
wrapper follows the mutant from the design's own nets instead of a copy. SymbiYosys runs
ABC's PDR from a start of zeros. A proof passes only on PDR's PASS; a counterexample, an
error, a tie that merges two drivers or the time limit fails it. Each control does change
what is compared, so its proof must fail; otherwise the script fails too.
Work files go to build/mut-equiv/ (MUT_EQUIV_BUILD overrides it).
"""

import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "equiv")
BUILD = os.environ.get("MUT_EQUIV_BUILD", os.path.join(ROOT, "build", "mut-equiv"))
SECONDS = int(os.environ.get("MUT_EQUIV_SECONDS", "600"))


def box_registers():
    """Ties of the registers of both catnip_box5 copies that the helpers name."""
    names = ["pair_valid", "quad_valid", "column_valid", "out_sum", "diff_value", "diff_start"]
    names += ["history_%d" % k for k in range(1, 6)]
    ties = [("%s_%s" % (side, name), "u_%s.%s" % (side, re.sub(r"_(\d)$", r"[\1]", name)))
            for side in ("gold", "mutant") for name in names]
    return ties + [("gold_flush_left", "u_gold.flush_left"), ("gold_diff_emit", "u_gold.diff_emit")]


def coef_pins(sram, used):
    """Ties of the pins of one memory wrapper and of the valid of the stage that reads it."""
    ties = [(name, "%s.%s" % (sram, name)) for name in ("enable_pin", "write_pin", "address_pin")]
    return ties + [("word_used", used)]


# name: (RTL file, module, edits of the copy, wrapper, wires tied to internal nets, expected)
PROOFS = {
    "window_count": (
        "catnip_frame_timing.sv", "catnip_frame_timing",
        # window_count[5] inverted at the register's output, for both of its readers
        [("window_count <= window_count - 1'b1;", "window_count <= (window_count ^ WINDOW_WIDTH'(32)) - 1'b1;"),
         ("if (window_count == '0) begin", "if ((window_count ^ WINDOW_WIDTH'(32)) == '0) begin")],
        "window_count_proof.sv",
        [("gold_count", "u_gold.window_count"), ("mutant_count", "u_mutant.window_count"),
         ("gold_running", "u_gold.window_running"), ("mutant_running", "u_mutant.window_running")],
        "PASS"),
    "pair_valid": (
        # u_box_b's pair_valid reset to 1
        "catnip_box5.sv", "catnip_box5",
        [("    if (rst) begin\n      pair_valid <= 1'b0;", "    if (rst) begin\n      pair_valid <= 1'b1;")],
        "pair_valid_proof.sv", box_registers(), "PASS"),
    "clamp_top_source": (
        "catnip_window_clamp.sv", "catnip_window_clamp",
        # the write of 0 to select[1][4] also enabled in the rows above the picture, where it
        # takes priority over the top-row select
        [("select[k][j] <= top_source == 3'(j);", "select[k][j] <= (k == 1 && j == 4) ? 1'b0 : top_source == 3'(j);")],
        "clamp_select_proof.sv", [], "PASS"),
    "clamp_read_address": (
        "catnip_window_clamp.sv", "catnip_window_clamp",
        # select[2] read at address 6 for its bit 1; a read past the 5 words gives 0, as in
        # the simulation in which the mutant survived
        [("({WIDTH{select[k][j]}} & taps_held", "({WIDTH{(k == 2 && j == 1) ? 1'b0 : select[k][j]}} & taps_held")],
        "clamp_select_proof.sv", [], "PASS"),
    "coef_enable": (
        # the chip enable of coefficient bank 3 stuck at 1; the wrapper holds the mutant
        "catnip_line_buffer.sv", "catnip_line_buffer", [], "coef_enable_proof.sv",
        coef_pins("u_buffer.bank[3].u_sram", "u_buffer.stage_valid[5]"), "PASS"),
    # controls: changes next to the ones above that do show in what is compared
    "control_window_count": (
        "catnip_frame_timing.sv", "catnip_frame_timing",
        [("if (window_count == '0) begin", "if ((window_count ^ WINDOW_WIDTH'(32)) == '0) begin")],
        "window_count_proof.sv",
        [("gold_count", "u_gold.window_count"), ("mutant_count", "u_mutant.window_count"),
         ("gold_running", "u_gold.window_running"), ("mutant_running", "u_mutant.window_running")],
        "FAIL"),
    "control_pair_valid": (
        "catnip_box5.sv", "catnip_box5",
        [("diff_start <= SUM_WIDTH'(step_sum) + (SUM_WIDTH'(step_sum) << 2);", "diff_start <= SUM_WIDTH'(step_sum) + (SUM_WIDTH'(step_sum) << 1);")],
        "pair_valid_proof.sv", box_registers(), "FAIL"),
    "control_coef_enable": (
        # the read register compared at stage 1, where it still holds the idle reads of the gap
        "catnip_line_buffer.sv", "catnip_line_buffer", [], "coef_enable_proof.sv",
        coef_pins("u_buffer.bank[3].u_sram", "u_buffer.stage_valid[1]"), "FAIL"),
    "control_clamp": (
        "catnip_window_clamp.sv", "catnip_window_clamp",
        [("select[k][j] <= top_source == 3'(j);", "select[k][j] <= (k == 0 && j == 1) ? 1'b0 : top_source == 3'(j);")],
        "clamp_select_proof.sv", [], "FAIL"),
}


def mutant_copy(file, module, edits, folder):
    """The module's text with its edits, renamed to MODULE_mutant."""
    with open(os.path.join(ROOT, "rtl", file)) as handle:
        text = handle.read()
    text, renamed = re.subn(r"\bmodule\s+%s\b" % module, "module %s_mutant" % module, text)
    if renamed != 1:
        raise SystemExit("%s: module %s not found once" % (file, module))
    for old, new in edits:
        # each edit must match exactly one place, or the copy is not the mutant meant
        if text.count(old) != 1:
            raise SystemExit("%s: %r matches %d places" % (file, old, text.count(old)))
        text = text.replace(old, new)
    path = os.path.join(folder, "mutant.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def prove(name):
    file, module, edits, wrapper, ties, expected = PROOFS[name]
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    top = os.path.splitext(wrapper)[0]
    # the delay line is the one submodule that these modules instantiate
    sources = [os.path.join(ROOT, "rtl", "catnip_delay.sv"), os.path.join(ROOT, "rtl", file)]
    if edits:
        sources.append(mutant_copy(file, module, edits, folder))
    else:
        # the wrapper follows the mutant from the design's own nets; the buffer's memories
        # are stubs
        sources += [os.path.join(ROOT, "rtl", "catnip_sram_2048x39.sv"), os.path.join(HERE, "fakeram7_2048x39_stub.sv")]
    sources.append(os.path.join(HERE, wrapper))
    # memory_map turns register arrays into registers that can be named
    script = ["read_slang --top %s %s" % (top, " ".join(os.path.basename(path) for path in sources)),
              "proc", "flatten", "memory_map"]
    script += ["connect -set %s %s" % tie for tie in ties]
    # registers start at zero, as in the sign-off prover; undriven nets are zero
    script += ["setundef -undriven -init -zero", "opt_clean"]
    config = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]", *script, "",
              "[files]", *sources, ""]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join(config))
    # sby runs in its own process group, so that the time limit also stops its engine
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output = process.communicate(timeout=SECONDS)[0]
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        output = "time limit of %d s" % SECONDS
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(output)
    # a tie that merges two drivers changes the design under proof, so it voids the verdict
    log = os.path.join(folder, "proof", "model", "design.log")
    conflicts = open(log).read().count("Driver-driver conflict") if os.path.exists(log) else 0
    # the engine's own status counts: the conversion of a counterexample to a trace can fail
    # after PDR has found it
    found = re.search(r"Status returned by engine: (PASS|FAIL)", output)
    verdict = found.group(1) if found else "no verdict"
    if (verdict == "PASS" and "DONE (PASS" not in output) or conflicts:
        verdict = "ERROR"
    good = verdict == expected
    print("%-20s %-7s expected %-4s %s" % (name, verdict, expected, "ok" if good else "WRONG, see %s/sby.log" % folder))
    return good


def main(names):
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        raise SystemExit("unknown proofs: %s" % " ".join(unknown))
    results = [prove(name) for name in names or PROOFS]
    print("EQUIVALENCE PROOFS %s" % ("PASS" if all(results) else "FAIL"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
