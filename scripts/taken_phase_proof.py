"""Proof that the surviving taken_phase mutant changes no output while core_rst_n is high.

Usage: taken_phase_proof.py --rtl DIR --out DIR [--full-data] [--time-limit S] [--mutation OLD NEW]

The mutated packer is made from DIR/flit_packer.v by replacing the statement OLD with NEW
(by default the reset value of taken_phase, 1'b0, with 1'b1), which must occur exactly
once. formal/taken_phase_miter.sv holds the two copies of the transmit slice, and Yosys
turns it into an AIGER model that ABC's dprove decides. Five questions are asked of the
same model:

  reach   copy 0 sends a flit after its second core reset: must be reachable, so that the
          free inputs are seen to reach traffic across a reset;
  late    copy 0, the RTL, offers a flit after the fourth core_clk edge that samples
          core_rst_n low: must be unreachable, which bounds the cycles in which the
          two copies' flit_tx_valid can differ during a reset;
  anew    copy 0, the RTL, takes the packer register's beat for the flit port while its
          core domain is in reset: must be unreachable;
  window  flit_tx_valid differs while core_rst_n is low: recorded, and with proof
          unreachable the mutant is equivalent at the ports;
  proof   an output differs while core_rst_n is high: must be unreachable.

The model keeps one bit of the beat's header and data and of a replayed flit free and
ties the others to zero (NARROW_DATA in the miter), which takes the proof from about 45
minutes to under one. --full-data keeps every bit free. --time-limit bounds each
question's dprove run (600 s unless given).

The run passes when reach finds its trace and late, anew and proof are decided
unreachable.
Anything else fails: a difference, an undecided proof, a time-out, a missing tool or an
output that is not understood.
"""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MITER = os.path.join(ROOT, "formal", "taken_phase_miter.sv")
CELL_MODEL = os.path.join(ROOT, "formal", "icg_model.v")
SLICE = ["clock_gate.v", "clock_reset.v", "sync_2ff.v", "tx_arbiter.v", "flit_packer.v", "link_ctrl.v"]
MUTATION = ("taken_phase <= 1'b0;", "taken_phase <= 1'b1;")
# Registers that start in their reset state, so that both copies start in reset as they
# do after the power-up reset: the reset synchronizer, the divided-domain resets and
# clock enables, and the link controller's clearing state. The mutated packer's
# taken_phase starts at its own reset value.
RESET_START = [
    "w:u_clock_reset.u_core_reset_sync.first_stage",
    "w:u_clock_reset.u_core_reset_sync.second_stage",
    "w:u_clock_reset.flit_hold",
    "w:u_clock_reset.sb_hold",
    "w:u_clock_reset.flit_enable",
    "w:u_clock_reset.sb_enable",
    "w:g_copy?0?.u_link_ctrl.link_clear",
    "w:g_copy?1?.u_link_ctrl.link_clear",
]
MUTANT_START = "w:g_copy?1?.g_mutant.u_flit_packer.taken_phase"
TIME_LIMIT_S = 600
# flit_tx_valid is low once core_rst_n has been sampled low at this many core_clk edges.
LATE_EDGES = 4


def fail(message):
    print(f"taken-phase proof: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran out of its {timeout} s ({log})")
    with open(log) as handle:
        return result.returncode, handle.read()


def make_mutant(rtl, out, old, new):
    with open(os.path.join(rtl, "flit_packer.v")) as handle:
        text = handle.read()
    if text.count(old) != 1:
        fail(f"the statement '{old}' occurs {text.count(old)} times in {rtl}/flit_packer.v, not once")
    text = text.replace(old, new)
    text, modules = re.subn(r"^module flit_packer \(", "module flit_packer_mutant (", text, flags=re.M)
    if modules != 1:
        fail("flit_packer.v does not open with 'module flit_packer ('")
    path = os.path.join(out, "flit_packer_mutant.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build_model(question, args, mutant, out):
    defines = [] if args.full_data else ["-DNARROW_DATA"]
    if question == "reach":
        defines.append("-DREACH")
    elif question == "late":
        defines.append(f"-DLATE_OFFER={LATE_EDGES}")
    elif question == "anew":
        defines.append("-DOFFER_IN_RESET")
    elif question == "window":
        defines.append("-DCOMPARE_IN_RESET")
    sources = [CELL_MODEL] + [os.path.join(args.rtl, name) for name in SLICE] + [mutant]
    start = RESET_START + ([MUTANT_START] if args.mutation is None else [])
    aiger = os.path.join(out, f"{question}.aig")
    script = "\n".join([
        f"read_verilog -formal -sv {' '.join(defines)} {MITER}",
        f"read_verilog -formal {' '.join(sources)}",
        "hierarchy -check -top taken_phase_miter",
        "proc",
        "chformal -remove",
        "flatten",
        f"select -assert-count {len(start)} {' '.join(start)}",
        f"setattr -set init 1'b1 {' '.join(start)}",
        "opt_clean",
        "clk2fflogic",
        "opt -fast",
        "setundef -zero -init",
        "opt_clean",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        "select -assert-count 1 o:differ",
        f"write_aiger -zinit {aiger}",
    ]) + "\n"
    script_path = os.path.join(out, f"{question}.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    status, text = run(["yosys", "-q", "-l", os.path.join(out, f"{question}.yosys.log"), script_path],
                       os.path.join(out, f"{question}.yosys.out"), 600)
    if status != 0 or not os.path.exists(aiger):
        fail(f"Yosys did not write the {question} model (see {out}/{question}.yosys.log)")
    return aiger


def decide(question, aiger, out, limit):
    log = os.path.join(out, f"{question}.abc.log")
    status, text = run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats; dprove -v -T {limit}"],
                       log, limit + 300)
    if status != 0:
        fail(f"ABC ended with status {status} on {question} ({log})")
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if not stats or stats.group(2) != "1":
        fail(f"the {question} model does not have one output ({log})")
    if re.search(r"^Networks are equivalent\.", text, re.M):
        return "unreachable", None, stats
    # A question whose output is zero by construction ends before any frame is searched.
    if re.search(r"^UNSATISFIABLE\b", text, re.M) and not re.search(r"NOT EQUIVALENT|asserted", text):
        return "unreachable", None, stats
    found = re.search(r"^Output 0 of miter \S+ was asserted in frame (\d+)\.", text, re.M)
    if re.search(r"^Networks are NOT EQUIVALENT\.", text, re.M) and found:
        return "reachable", int(found.group(1)), stats
    fail(f"ABC left {question} undecided or printed no verdict ({log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--full-data", action="store_true")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT_S)
    parser.add_argument("--mutation", nargs=2, metavar=("OLD", "NEW"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    old, new = args.mutation or MUTATION
    mutant = make_mutant(args.rtl, args.out, old, new)
    print(f"mutant: '{old}' made '{new}' in {args.rtl}/flit_packer.v")

    results = {}
    for question in ("reach", "late", "anew", "window", "proof"):
        aiger = build_model(question, args, mutant, args.out)
        verdict, frame, stats = decide(question, aiger, args.out, args.time_limit)
        results[question] = (verdict, frame)
        where = f" in step {frame} (core cycle {frame // 2})" if frame is not None else ""
        print(f"{question:7s} {verdict}{where}; model: {stats.group(1)} inputs, {stats.group(3)} registers, "
              f"{stats.group(4)} AND gates")

    if results["reach"][0] != "reachable":
        fail("no flit is sent after a second core reset, so the free inputs do not reach traffic")
    if results["late"][0] != "unreachable":
        fail(f"flit_tx_valid is high after core_rst_n was sampled low at {LATE_EDGES} edges, "
             f"in step {results['late'][1]}")
    if results["anew"][0] != "unreachable":
        fail(f"the packer register's beat is taken for the port in a core reset, in step {results['anew'][1]}")
    if results["proof"][0] != "unreachable":
        fail(f"an output differs while core_rst_n is high, in step {results['proof'][1]}")
    if results["window"][0] == "unreachable":
        print("taken-phase proof: the mutant is equivalent: no output of the slice differs, "
              "and flit_tx_valid is the same in every core reset")
    print("taken-phase proof: PASS: no output of the slice differs while core_rst_n is high")


if __name__ == "__main__":
    main()
