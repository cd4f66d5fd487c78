#!/usr/bin/env python3
"""Run the full testbench on the original and the current RTL side by side."""
import json
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
build = root / "build" / "compare"
design = json.loads((root / "design.json").read_text())
original = (root / "runs" / "original_commit").read_text().split()[0]
models = sorted(str(path) for path in (root / "tb" / "models").glob("*.sv"))


def renamed(sources, prefix, out):
    out.mkdir(parents=True, exist_ok=True)
    names = [re.search(r"^\s*module\s+(\w+)", text, re.M)[1] for text in sources.values()]
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    files = []
    for name, text in sources.items():
        path = out / name
        path.write_text(pattern.sub(lambda match: prefix + match[1], text))
        files.append(str(path))
    return files


# RTL of both revisions, every project module renamed
listed = design["files"]
old_files = subprocess.run(["git", "-C", str(root), "ls-tree", "--name-only", original, "rtl/"],
                           check=True, capture_output=True, text=True).stdout.split()
old_sources = {Path(name).name: subprocess.run(["git", "-C", str(root), "show", f"{original}:{name}"], check=True,
                                               capture_output=True, text=True).stdout for name in old_files}
new_sources = {Path(name).name: (root / name).read_text() for name in listed}
old = renamed(old_sources, "original_", build / "original")
# --plant drives scan_out high in the current copy, which the comparison must catch
if "--plant" in sys.argv:
    top = new_sources["wicklow_icb.sv"]
    assert "assign scan_out = '0;" in top
    new_sources["wicklow_icb.sv"] = top.replace("assign scan_out = '0;", "assign scan_out = 16'h0001;")
# --plant-header flips a header bit on every flit, which the comparison must
# catch on the first flits
if "--plant-header" in sys.argv:
    scheduler = new_sources["release_scheduler.sv"]
    line = "assign {eg_data, eg_hdr, eg_sop, eg_eop, eg_stream, eg_poison} = queue_q[0];"
    assert line in scheduler
    new_sources["release_scheduler.sv"] = scheduler.replace(line, "logic [127:0] planted_hdr;\n  " + line.replace("eg_hdr", "planted_hdr")
                                                             + "\n  assign eg_hdr = planted_hdr ^ 128'd1;")
new = renamed(new_sources, "current_", build / "current")

# one bench build around the comparing top
bench = design["bench"]
obj = build / "obj"
argv = ["verilator", "--binary", "--timing", "-j", "4", "--assert", "--x-assign", "0", "--x-initial", "0", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", bench["top"], "--Mdir", str(obj),
        *models, *old, *new, str(root / "tests" / "compare" / "compare_top.sv"),
        *[str(root / name) for name in bench["files"]]]
built = subprocess.run(argv, cwd=root, capture_output=True, text=True)
if built.returncode:
    print(built.stdout[-3000:], built.stderr[-3000:])
    print("COMPARE FAIL: the bench does not build")
    sys.exit(1)

# A run with a phase in which a group opens without a group credit while every
# free tracker entry is promised. The original RTL opens that group and the
# current RTL loses its stream, so the run must differ, and not before the
# phase's note.
PROMISED_ENTRY_PHASES = {
    "+test=errors": "group without group credit",
}

# every run of the bench
failed = []
for plusargs in bench["plusargs"]:
    run = subprocess.run([str(obj / f"V{bench['top']}"), *plusargs.split(), "+period_ns=1"], cwd=root,
                         capture_output=True, text=True, timeout=600)
    lines = [line for line in run.stdout.strip().splitlines() if not line.startswith("- ")]
    differs = [line for line in lines if "COMPARE" in line]
    if plusargs in PROMISED_ENTRY_PHASES:
        phase = PROMISED_ENTRY_PHASES[plusargs]
        starts = [int(match[1]) for line in lines if (match := re.match(r"\[(\d+)\] (.*)$", line.strip())) and match[2] == phase]
        times = [int(match[1]) for line in differs if (match := re.search(r"at (\d+)$", line.strip()))]
        expected = bool(starts and times and len(times) == len(differs) and min(times) >= starts[0] * 1000)
        verdict = "pass" if expected else "FAIL"
        reason = f"differs from cycle {min(times) // 1000}, phase from cycle {starts[0]}" if expected else \
                 ("no difference in a run listed to differ" if not differs else "difference before the listed phase or unparsed")
        print(f"{plusargs:<30} {verdict}  {reason}" + (f"  {differs[0].strip()}" if differs else ""))
    else:
        verdict = "pass" if run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not differs else "FAIL"
        print(f"{plusargs:<30} {verdict}" + (f"  {differs[0].strip()}" if differs else ""))
    if verdict != "pass":
        failed.append(plusargs)

print(f"original {original} against the work tree: {len(bench['plusargs']) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
