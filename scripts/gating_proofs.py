#!/usr/bin/env python3
# =============================================================================
# gating_proofs.py : clock-gating enables checked against release 1.1
# =============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

RELEASE = "eb8f303"
RELEASE_MODULES = [
    "top_gamut",
    "top_tile_feed",
    "render_tile",
    "tile_tables",
    "tile_evaluator",
    "tile_compositor",
    "tile_curve",
]

# Proofs run in the formal tool or, as signal correspondence on a miter that a
# Yosys script writes, in ABC. Co-simulations run in Verilator. Sources are
# listed by their staged path, package first.
JOBS = {
    "gamut_equivalence":      {"kind": "proof"},
    "tile_feed_equivalence":  {"kind": "proof"},
    "table_bus_independence": {"kind": "proof"},
    "evaluator_equivalence":  {"kind": "correspondence",
                               "sources": ["rtl/render_pkg.sv", "rtl/tile_evaluator.sv",
                                           "release11/tile_evaluator_release11.sv",
                                           "formal/evaluator_equivalence.sv", "formal/product_cut.py"]},
    "evaluator_cosimulation": {"kind": "simulation", "bench": "evaluator_equivalence_tb",
                               "sources": ["rtl/render_pkg.sv", "rtl/tile_evaluator.sv",
                                           "release11/tile_evaluator_release11.sv",
                                           "gating/evaluator_equivalence_tb.sv"]},
    "tile_equivalence":       {"kind": "simulation", "bench": "tile_equivalence_tb",
                               "sources": ["rtl/render_pkg.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
                                           "rtl/clock_gate.sv", "rtl/tile_tables.sv", "rtl/tile_evaluator.sv",
                                           "rtl/tile_compositor.sv", "rtl/tile_curve.sv", "rtl/render_tile.sv",
                                           "release11/tile_tables_release11.sv",
                                           "release11/tile_evaluator_release11.sv",
                                           "release11/tile_compositor_release11.sv",
                                           "release11/tile_curve_release11.sv",
                                           "release11/render_tile_release11.sv",
                                           "gating/tile_equivalence_tb.sv"]},
}
PROOF_STATUS = {0: "PASS", 1: "ERROR", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"gating_proofs: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Release 1.1 sources
# =============================================================================

def release_source(module):
    path = f"rtl/{module}.sv"
    result = subprocess.run(["git", "-C", str(root), "show", f"{RELEASE}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path} of {RELEASE}: {result.stderr.strip()}")
    lines = result.stdout.splitlines(keepends=True)

    # The declaration and every instance of another extracted module take the
    # suffix, so that both releases elaborate side by side.
    declared = 0
    instance = re.compile(r"^(\s*)(" + "|".join(RELEASE_MODULES) + r")(\s+(?:#\s*\(|\w+\s*\())")
    for number, line in enumerate(lines):
        if line.strip() == f"module {module}":
            lines[number] = f"module {module}_release11\n"
            declared += 1
        else:
            lines[number] = instance.sub(r"\1\2_release11\3", line)
    if declared != 1:
        fail(f"{path} of {RELEASE}: found {declared} declarations of module {module}")
    return "".join(lines)


def stage(build, patch):
    folder = build / "stage"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(root / "rtl", folder / "rtl")
    (folder / "tb" / "models").mkdir(parents=True)
    shutil.copy(root / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv", folder / "tb" / "models")
    shutil.copytree(root / "tests" / "formal", folder / "formal")
    shutil.copytree(root / "tests" / "gating", folder / "gating")
    (folder / "release11").mkdir()
    for module in RELEASE_MODULES:
        (folder / "release11" / f"{module}_release11.sv").write_text(release_source(module))

    # Planted faults apply to the staged rtl/ only
    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"patch {patch} does not apply:\n{result.stdout}{result.stderr}")
    return folder


# =============================================================================
# Jobs
# =============================================================================

def run_logged(command, cwd, log, limit):
    with open(log, "a") as output:
        output.write("$ " + " ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def run_proof(job, folder, build, limit):
    script = folder / "formal" / f"{job}.sby"
    if not script.exists():
        return "ERROR", f"{script} not found"
    if shutil.which("sby") is None:
        return "ERROR", "sby not found"

    # sby takes the paths of [files] relative to the script's folder
    shutil.copy(script, folder / f"{job}.sby")
    log = build / f"{job}.log"
    log.write_text("")
    code = run_logged(["sby", "-f", "-d", str(build / job), f"{job}.sby"], folder, log, limit)
    if code is None:
        return "TIMEOUT", f"no result after {limit} s, see {log}"

    status = PROOF_STATUS.get(code, "ERROR")
    text = log.read_text(errors="replace").splitlines()
    done = [line for line in text if "DONE (" in line]
    if status == "PASS" and not (done and "DONE (PASS" in done[-1]):
        status = "ERROR"
    if status == "PASS":
        return status, ""
    reasons = [line.split("summary:", 1)[1].strip() for line in text
               if "summary:" in line and ("failed assertion" in line or "trace" in line)]
    return status, "; ".join(reasons) if reasons else (done[-1].strip() if done else f"see {log}")


def run_correspondence(job, folder, build, limit):
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            return "ERROR", f"{tool} not found"
    sources = [folder / source for source in JOBS[job]["sources"] + [f"formal/{job}.ys"]]
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        return "ERROR", f"missing {', '.join(missing)}"

    work = build / job
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for source in sources:
        shutil.copy(source, work)
    log = build / f"{job}.log"
    log.write_text("")
    code = run_logged(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", f"{job}.ys"], work, log, limit)
    if code is None:
        return "TIMEOUT", f"no miter after {limit} s, see {log}"
    if code != 0 or not (work / f"{job}.aig").exists():
        return "ERROR", f"no miter written, see {work / 'yosys.log'}"

    # Signal correspondence must leave no register and no gate, and the SAT
    # check of what is left must be unsatisfiable. Otherwise only a trace
    # from bounded model checking decides.
    code = run_logged(["yosys-abc", "-c", f"read_aiger {job}.aig; fold; strash; scorr; strash; print_stats; iprove"],
                      work, log, limit)
    if code is None:
        return "TIMEOUT", f"no correspondence after {limit} s, see {log}"
    text = log.read_text(errors="replace").splitlines()
    sizes = [line for line in text if "lat =" in line and "and =" in line]
    reduced = bool(sizes) and re.search(r"lat =\s+0\s+and =\s+0\b", sizes[-1]) is not None
    if code == 0 and reduced and text and text[-1].startswith("UNSATISFIABLE"):
        return "PASS", ""

    code = run_logged(["yosys-abc", "-c", f"read_aiger {job}.aig; fold; strash; bmc3 -F 64 -T {limit}; print_status"],
                      work, log, limit + 60)
    if code is None:
        return "TIMEOUT", f"no result after {limit} s, see {log}"
    text = log.read_text(errors="replace").splitlines()
    traces = [line.strip() for line in text if "was asserted in frame" in line]
    if traces:
        return "FAIL", traces[0]
    return "UNKNOWN", f"neither proved nor refuted, see {log}"


def run_simulation(job, folder, build, limit, threads):
    if shutil.which("verilator") is None:
        return "ERROR", "verilator not found"
    bench = JOBS[job]["bench"]
    sources = [str(folder / source) for source in JOBS[job]["sources"]]
    missing = [source for source in sources if not Path(source).exists()]
    if missing:
        return "ERROR", f"missing {', '.join(missing)}"

    work = build / job
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    log = build / f"{job}.log"
    log.write_text("")
    code = run_logged(["verilator", "--binary", "--timing", "--assert", "-j", str(threads),
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench,
                       "-Mdir", str(work / "obj")] + sources, work, log, limit)
    if code is None:
        return "TIMEOUT", f"build not done after {limit} s, see {log}"
    if code != 0:
        return "ERROR", f"build failed, see {log}"
    # Registers start random, so that the flush is tested as well
    code = run_logged([str(work / "obj" / f"V{bench}"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                      work, log, limit)
    if code is None:
        return "TIMEOUT", f"no result after {limit} s, see {log}"

    # The bench stops at its first failed assertion, or prints one verdict
    text = log.read_text(errors="replace").splitlines()
    failures = [line.strip() for line in text if "Assertion failed" in line]
    verdicts = [line.split()[0] for line in text if line.endswith(f" {bench}") and line.split()[0] in ("PASS", "FAIL")]
    if failures or "FAIL" in verdicts:
        return "FAIL", failures[0] if failures else f"FAIL line, see {log}"
    if code == 0 and verdicts == ["PASS"] and not any("%Error" in line for line in text):
        return "PASS", ""
    return "ERROR", f"exit {code} without a verdict, see {log}"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the clock-gating enables against release 1.1.")
    parser.add_argument("--build", default="build/gating", help="work folder")
    parser.add_argument("--only", nargs="+", choices=list(JOBS), help="jobs to run")
    parser.add_argument("--patch", help="a fault planted in the staged rtl/ (tests/cases/faults/)")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every job run ends in a counterexample or a failed assertion")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each job")
    parser.add_argument("--threads", type=int, default=4, help="threads of a simulation build")
    args = parser.parse_args()

    build = Path(args.build)
    if not build.is_absolute():
        build = root / build
    build.mkdir(parents=True, exist_ok=True)
    patch = Path(args.patch).resolve() if args.patch else None
    if args.expect_fail and not patch:
        fail("--expect-fail needs --patch")
    folder = stage(build, patch)

    results = {}
    for job in args.only or list(JOBS):
        start = time.monotonic()
        if JOBS[job]["kind"] == "proof":
            status, detail = run_proof(job, folder, build, args.timeout)
        elif JOBS[job]["kind"] == "correspondence":
            status, detail = run_correspondence(job, folder, build, args.timeout)
        else:
            status, detail = run_simulation(job, folder, build, args.timeout, args.threads)
        seconds = time.monotonic() - start
        results[job] = status
        line = f"{status:<8}{job:<26}{seconds:7.0f} s"
        print(f"{line}  {detail}" if detail else line, flush=True)

    passed = [job for job, status in results.items() if status == "PASS"]
    caught = [job for job, status in results.items() if status == "FAIL"]
    print(f"{len(passed)} passed, {len(caught)} failed, {len(results) - len(passed) - len(caught)} undecided")

    # A planted fault counts as caught only by a counterexample or a failed
    # assertion. An error, a timeout or an undecided proof is a miss.
    if args.expect_fail:
        missed = [job for job in results if job not in caught]
        if missed:
            fail(f"{patch.name} is not caught by {', '.join(missed)}")
        print(f"gating_proofs: {patch.name} is caught by {', '.join(caught)}")
        return
    if len(passed) != len(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
