# =============================================================================
# eco_mutants.py : mutants of the revision 3.1 logic against the bench
# =============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

# Each mutant inverts or sticks one operator, operand or constant of the lines
# that the revision 3.1 patch adds
MUTANTS = [
    ("release_at_load",    "gray_fifo.sv", "read_step  = LATE_RELEASE ? read_release : read_load",
                                           "read_step  = LATE_RELEASE ? read_load : read_load"),
    ("release_never",      "gray_fifo.sv", "read_step  = LATE_RELEASE ? read_release : read_load",
                                           "read_step  = LATE_RELEASE ? 1'b0 : read_load"),
    ("release_always",     "gray_fifo.sv", "read_step  = LATE_RELEASE ? read_release : read_load",
                                           "read_step  = LATE_RELEASE ? 1'b1 : read_load"),
    ("release_to_load",    "gray_fifo.sv", "read_gray <= LATE_RELEASE ? gray_step(read_gray) : to_gray(read_next)",
                                           "read_gray <= LATE_RELEASE ? to_gray(read_next) : to_gray(read_next)"),
    ("step_down",          "gray_fifo.sv", "return to_gray(value + 1'b1)",
                                           "return to_gray(value - 1'b1)"),
    ("step_plain_decode",  "gray_fifo.sv", "value[i] = value[i+1] ^ gray[i]",
                                           "value[i] = gray[i]"),
    ("step_top_low",       "gray_fifo.sv", "value[PTR_BITS-1] = gray[PTR_BITS-1]",
                                           "value[PTR_BITS-1] = 1'b0"),
    ("empty_on_release",   "gray_fifo.sv", "load_gray  = LATE_RELEASE ? to_gray(read_bin) : read_gray",
                                           "load_gray  = LATE_RELEASE ? read_gray : read_gray"),
    ("empty_on_binary",    "gray_fifo.sv", "load_gray  = LATE_RELEASE ? to_gray(read_bin) : read_gray",
                                           "load_gray  = LATE_RELEASE ? read_bin : read_gray"),
    ("empty_inverted",     "gray_fifo.sv", "fifo_empty = load_gray == write_gray_synced",
                                           "fifo_empty = load_gray != write_gray_synced"),
    ("end_early",          "cmd_tx.sv",    "frame_end = cmd_out_frame && remaining == 4'd0",
                                           "frame_end = cmd_out_frame && remaining == 4'd1"),
    ("end_any_byte",       "cmd_tx.sv",    "frame_end = cmd_out_frame && remaining == 4'd0",
                                           "frame_end = cmd_out_frame && 1'b1"),
    ("end_no_frame",       "cmd_tx.sv",    "frame_end = cmd_out_frame && remaining == 4'd0",
                                           "frame_end = 1'b1 && remaining == 4'd0"),
    ("late_release_off",   "cmd_fifo.sv",  ".LATE_RELEASE  (1)", ".LATE_RELEASE  (0)"),
    ("revision_zero",      "reg_file.sv",  "METAL_REVISION = 4'd1", "METAL_REVISION = 4'd0"),
    ("revision_bit1",      "reg_file.sv",  "METAL_REVISION = 4'd1", "METAL_REVISION = 4'd3"),
]

# Mutants that change no output under any input sequence, each with the reason.
# They still run, and one that a run catches is a fault of this list.
EQUIVALENT = []


def make_copy(source, folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    shutil.copytree(source / "src" / "rtl", rtl)
    if mutant is not None:
        name, file_name, before, after = mutant
        path = rtl / file_name
        text = path.read_text()
        if text.count(before) != 1:
            raise SystemExit(f"eco_mutants: {name}: '{before}' occurs {text.count(before)} times in {file_name}")
        path.write_text(text.replace(before, after))

    # Both grades' design files, with the RTL in the copy
    for design_file in ("design.json", "design_125.json"):
        design = json.loads((source / design_file).read_text())
        design["files"] = [str(rtl / pathlib.Path(path).name) for path in design["files"]]
        (folder / design_file).write_text(json.dumps(design, indent=2))


def judge(config, folder, out, threads):
    command = ["signoff", "run", config, "--only", "design,bench", "-D", f"eco={folder}",
               "--out", str(out), "-j", str(threads)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out.parent / f"{out.name}.log").write_text(result.stdout + result.stderr)
    verdict = next((line for line in reversed(result.stdout.splitlines()) if line.startswith("SIGNOFF ")), "")
    failed = [line.split()[1] for line in result.stdout.splitlines() if line.startswith(("FAIL ", "ERROR "))]
    return verdict, failed, result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--source", required=True, help="the patched copy's folder, holding both design files and src/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of mutants to run")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    reasons = {mutant[0]: mutant[4] for mutant in EQUIVALENT}
    every = MUTANTS + [mutant[:4] for mutant in EQUIVALENT]
    mutants = [mutant for mutant in every if not args.only or mutant[0] in args.only]
    if args.only and len(mutants) != len(args.only):
        raise SystemExit(f"eco_mutants: unknown mutant among {args.only}")

    runs = [("none", None)] + [(mutant[0], mutant) for mutant in mutants]
    for name, mutant in runs:
        make_copy(source, work / name, mutant)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(judge, args.config, work / name, work / f"{name}.out", args.threads): name
                   for name, _ in runs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    faults = 0
    lines = [f"{'mutant':<16} {'file':<13} {'verdict':<10} failed checks"]
    control_verdict, control_failed, _ = results["none"]
    if not control_verdict.startswith("SIGNOFF PARTIAL") or control_failed:
        faults += 1
        lines.append(f"{'none':<16} {'':<13} {'FAULT':<10} the unmutated copy does not pass: {control_verdict}")
    else:
        lines.append(f"{'none':<16} {'':<13} {'passes':<10}")
    for name, file_name, _, _ in mutants:
        verdict, failed, code = results[name]
        caught = verdict.startswith("SIGNOFF FAIL") and "bench" in failed
        passed = verdict.startswith("SIGNOFF PARTIAL") and not failed
        if name in reasons and passed:
            state = "equivalent"
        elif name in reasons and caught:
            state = "killed, listed as equivalent"
            faults += 1
        elif caught:
            state = "killed"
        elif passed:
            state = "survived"
            faults += 1
        else:
            state = "unjudged"
            faults += 1
        detail = reasons.get(name, "") if state == "equivalent" else ", ".join(failed) or verdict or f"exit {code}"
        lines.append(f"{name:<16} {file_name:<13} {state:<10} {detail}")
    killed = sum(1 for line in lines if " killed " in line)
    equivalent = sum(1 for line in lines if " equivalent " in line)
    lines.append("")
    lines.append(f"{killed} of {len(mutants) - equivalent} mutants killed, {equivalent} equivalent, {faults} faults")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
