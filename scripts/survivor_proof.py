#!/usr/bin/env python3
"""Prove a surviving mutant equal to the RTL at the ports of its level."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

SLICE_FILES = ["amo_pkg.sv", "amo_clock_gate.sv", "models/ICGx1_ASAP7_75t_R.sv", "amo_sram_64x64.sv",
               "models/fakeregfile_64x64.sv", "amo_ingress.sv", "amo_conflict_table.sv", "amo_operand_queue.sv",
               "amo_mem_read.sv", "amo_staging_buffer.sv", "amo_scheduler.sv", "amo_merge_regs.sv", "amo_alu.sv",
               "amo_writeback.sv", "amo_response.sv", "amo_slice.sv"]
HUB_FILES = ["amo_pkg.sv", "amo_clock_gate.sv", "models/ICGx1_ASAP7_75t_R.sv", "models/INVx1_ASAP7_75t_L.sv",
             "models/AO22x2_ASAP7_75t_L.sv", "amo_sync.sv", "amo_reset_sync.sv", "amo_csr.sv", "amo_cdc.sv",
             "amo_fabric_ingress.sv", "amo_distribute.sv", "amo_response_buffer.sv", "amo_merge.sv",
             "hibbing_amo.sv"]


def fail(message):
    print(f"survivor proof: FAIL {message}")
    sys.exit(1)


def copy_rtl(mutant, work):
    for side in ("gold", "gate"):
        target = work / side / "rtl"
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree("rtl", target)
    for edit in mutant["edit"]:
        path = work / "gate" / edit["file"]
        text = path.read_text()
        found = text.count(edit["old"])
        if found != 1:
            fail(f"{mutant['name']}: old text of {edit['file']} found {found} times, not once")
        path.write_text(text.replace(edit["old"], edit["new"]))


def read_side(side, level):
    def slang(top, files):
        paths = " ".join(f"{side}/rtl/{name}" for name in files)
        return f"read_slang --top {top} --single-unit --ignore-assertions {paths}"

    lines = [slang("amo_slice", SLICE_FILES)]
    if level == "hibbing_amo":
        # the slice is proved at its own level, so the top cuts it out
        lines += ["blackbox amo_slice", slang("hibbing_amo", HUB_FILES)]
    lines += [
        f"hierarchy -top {level}",
        "proc",
        "flatten",
        "opt_clean -purge",
    ]
    if level == "hibbing_amo":
        lines += [
            f"select -module {level}",
            "expose -evert t:amo_slice",
            "select -clear",
            f"hierarchy -top {level}",
            # register-clock flops become an input (Q) and an output (D)
            "expose -evert-dff w:reg_clk %co*:+$buf[A,Y] %co:+[CLK] t:$dff %i",
        ]
    lines += [
        "formalff -declockgate",
        "memory_map",
        "opt_clean -purge",
        "select -assert-none t:$dlatch",
        "formalff -clk2ff",
        f"rename {level} {side}",
        f"design -stash {side}",
    ]
    return lines


def build_miter(level, work):
    lines = read_side("gold", level) + read_side("gate", level) + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -ignore_gold_x gold gate miter",
        "hierarchy -top miter",
        "delete gold gate",
        "setundef -init -zero",
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -init -zero",
        "aigmap",
        "opt_clean",
        "write_aiger -zinit miter.aig",
    ]
    (work / "miter.ys").write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not (work / "miter.aig").exists():
        fail(f"miter not built, see {work}/miter.log")


def prove(work, seconds):
    # signal correspondence first, then the full sequential prover on what is left
    script = "read_aiger miter.aig; print_stats; scorr; print_stats; dprove"
    try:
        result = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"undecided after {seconds} s")
    (work / "prove.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"prover ended with {result.returncode}, see {work}/prove.log")
    if re.search(r"Networks are NOT EQUIVALENT|not equivalent|asserted in frame|Counter-example", result.stdout,
                 re.IGNORECASE):
        fail(f"the mutant changes a port, see {work}/prove.log")
    # with every flop merged away, dprove ends in a combinational check of the miter
    if not re.search(r"Networks are equivalent|Property proved|Running CEC\.\s+UNSATISFIABLE", result.stdout):
        fail(f"undecided, see {work}/prove.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    with open(args.list, "rb") as handle:
        mutants = {entry["name"]: entry for entry in tomllib.load(handle)["mutant"]}
    if args.name not in mutants:
        fail(f"no mutant {args.name} in {args.list}")
    mutant = mutants[args.name]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    copy_rtl(mutant, work)
    build_miter(mutant["level"], work)
    prove(work, args.seconds)
    print(f"survivor proof: PASS {args.name} equals the RTL at the ports of {mutant['level']}")


if __name__ == "__main__":
    main()
