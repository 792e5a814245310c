#!/usr/bin/env python3
# =============================================================================
# lane_equiv.py : register-free copies of the lane's L2 to L6 modules
# =============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

MODULES = ("lane_rotate", "lane_discrim")


def source(revision, name):
    if revision == "work":
        return pathlib.Path("rtl/%s.sv" % name).read_text()
    result = subprocess.run(["git", "show", "%s:rtl/%s.sv" % (revision, name)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("lane_equiv: cannot read rtl/%s.sv of %s: %s" % (name, revision, result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for revision, prefix in ((options.reference, "reference"), ("work", "design")):
        for name in MODULES:
            text = source(revision, name)

            # Every stage register becomes a wire, so the copies hold the
            # arithmetic of L2 to L6 alone. No '<=' compare stands in these
            # modules, which the check below holds.
            registers = len(re.findall(r"always_ff\s*@\(posedge lane_clk\)", text))
            if registers == 0 or re.search(r"always_ff|always\s*@", re.sub(r"always_ff\s*@\(posedge lane_clk\)", "", text)):
                sys.exit("lane_equiv: %s of %s has a process this script cannot flatten" % (name, revision))
            if re.search(r"\(\s*[^()]*<=", re.sub(r"^\s*\w+(\[[^]]*\])?\s*<=", "", text, flags=re.M)):
                sys.exit("lane_equiv: %s of %s has a '<=' that is not an assignment" % (name, revision))
            text = re.sub(r"always_ff\s*@\(posedge lane_clk\)", "always_comb", text)
            text = text.replace("<=", "=")
            text = re.sub(r"\bmodule\s+%s\b" % name, "module %s_%s" % (prefix, name), text)
            (out / ("%s_%s.sv" % (prefix, name))).write_text(text)
            print("lane_equiv: %s %s, %d register processes made combinational" % (prefix, name, registers))


if __name__ == "__main__":
    main()
