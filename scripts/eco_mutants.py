# =============================================================================
# eco_mutants.py : mutants of the revision 1.1 logic against the bench
# =============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

# Each mutant inverts or sticks one operator, operand or constant bit of the
# lines that the revision 1.1 patch adds
MUTANTS = [
    ("pending_equal",      "gray_fifo.sv", "write_pending = write_gray != read_gray_synced",
                                           "write_pending = write_gray == read_gray_synced"),
    ("pending_low",        "gray_fifo.sv", "write_pending = write_gray != read_gray_synced",
                                           "write_pending = 1'b0"),
    ("pending_high",       "gray_fifo.sv", "write_pending = write_gray != read_gray_synced",
                                           "write_pending = 1'b1"),
    ("pending_bit0",       "gray_fifo.sv", "write_pending = write_gray != read_gray_synced",
                                           "write_pending = write_gray != (read_gray_synced ^ 3'b001)"),
    ("pending_bit2",       "gray_fifo.sv", "write_pending = write_gray != read_gray_synced",
                                           "write_pending = write_gray != (read_gray_synced ^ 3'b100)"),
    ("held_valid_low",     "cmd_fifo.sv",  "commands_held      = cmd_valid || fifo_pending",
                                           "commands_held      = 1'b0 || fifo_pending"),
    ("held_fifo_low",      "cmd_fifo.sv",  "commands_held      = cmd_valid || fifo_pending",
                                           "commands_held      = cmd_valid || 1'b0"),
    ("held_and",           "cmd_fifo.sv",  "commands_held      = cmd_valid || fifo_pending",
                                           "commands_held      = cmd_valid && fifo_pending"),
    ("held_high",          "cmd_fifo.sv",  "commands_held      = cmd_valid || fifo_pending",
                                           "commands_held      = 1'b1"),
    ("rise_any_write",     "reg_file.sv",  "link_reset_rise = write_control && spi_write_data[0] && !link_reset",
                                           "link_reset_rise = write_control && 1'b1 && !link_reset"),
    ("rise_any_cycle",     "reg_file.sv",  "link_reset_rise = write_control && spi_write_data[0] && !link_reset",
                                           "link_reset_rise = 1'b1 && spi_write_data[0] && !link_reset"),
    ("drop_unheld",        "reg_file.sv",  "reset_drop      = link_reset_rise && commands_held",
                                           "reset_drop      = link_reset_rise && 1'b1"),
    ("drop_low",           "reg_file.sv",  "reset_drop      = link_reset_rise && commands_held",
                                           "reset_drop      = 1'b0 && commands_held"),
    ("event_and",          "reg_file.sv",  "ev_command_dropped || reset_drop",
                                           "ev_command_dropped && reset_drop"),
    ("revision_zero",      "reg_file.sv",  "METAL_REVISION = 4'd1", "METAL_REVISION = 4'd0"),
    ("revision_bit1",      "reg_file.sv",  "METAL_REVISION = 4'd1", "METAL_REVISION = 4'd3"),
    ("revision_bit3",      "reg_file.sv",  "METAL_REVISION = 4'd1", "METAL_REVISION = 4'd9"),
]

# Mutants that change no output under any input sequence, each with the reason.
# They still run, and one that a run catches is a fault of this list.
EQUIVALENT = [
    ("rise_when_set",      "reg_file.sv",  "link_reset_rise = write_control && spi_write_data[0] && !link_reset",
                                           "link_reset_rise = write_control && spi_write_data[0] && 1'b1",
     "a write of 1 while LINK_RESET is set finds the FIFO empty outside test mode, where LINK_RESET holds its "
     "core side in reset. In test mode the FIFO can only keep words that it held at the set edge, which set the "
     "bit then, and no STATUS write can clear it before a second write of 1 in the same test-mode interval. A "
     "command held by cmd_builder sets the bit through the discard cause in the same cycle"),
]


def make_copy(source, folder, mutant):
    design = json.loads((source / "design.json").read_text())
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
    design["files"] = [str(rtl / pathlib.Path(path).name) for path in design["files"]]
    (folder / "design.json").write_text(json.dumps(design, indent=2))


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
    parser.add_argument("--source", required=True, help="the patched copy's folder, holding design.json and src/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of mutants to run")
    parser.add_argument("--write", help="only write the copy of this mutant into the work folder")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    reasons = {mutant[0]: mutant[4] for mutant in EQUIVALENT}
    every = MUTANTS + [mutant[:4] for mutant in EQUIVALENT]
    mutants = [mutant for mutant in every if not args.only or mutant[0] in args.only]
    if args.only and len(mutants) != len(args.only):
        raise SystemExit(f"eco_mutants: unknown mutant among {args.only}")

    if args.write:
        chosen = [mutant for mutant in every if mutant[0] == args.write]
        if not chosen:
            raise SystemExit(f"eco_mutants: unknown mutant {args.write}")
        make_copy(source, work, chosen[0])
        print(f"eco_mutants: {args.write} written to {work}")
        return 0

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
