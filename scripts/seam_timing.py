#!/usr/bin/env python3
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
BEYOND = 0.005                          # ns past the tolerated skew, which must fail
SESSION_LIMIT = 1800                    # seconds
PATH_LINE = re.compile(r"^path (\S+) (\S+) (setup|hold) (?:(none)|(-?\d+\.\d+) (\S+) (\S+))$")


def run_session(mode, corner, skews, netlist, wrapper, spef_prefix, log):
    env = dict(os.environ, SEAM_MODE=mode, SEAM_CORNER=corner, SEAM_NETLIST=netlist, SEAM_WRAPPER=wrapper,
               SEAM_SPEF=f"{spef_prefix}_{corner}.spef", SEAM_SDC=f"constraints/seam/stack_{mode}.sdc",
               SEAM_SKEWS=" ".join(f"{skew:.3f}" for skew in skews))
    for path in (netlist, wrapper, env["SEAM_SPEF"], env["SEAM_SDC"]):
        if not os.path.isfile(path):
            return f"{path} is missing"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "seam_timing.tcl")
    try:
        with open(log, "w") as output:
            done = subprocess.run(["sta", "-no_init", "-exit", script], env=env, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=SESSION_LIMIT)
    except subprocess.TimeoutExpired:
        return f"timed out after {SESSION_LIMIT} s"
    if done.returncode:
        return f"sta exited with {done.returncode}"

    # Every path line must parse, and each skew must give both checks of every seam net.
    paths, links, finished, annotated = [], None, False, None
    for line in open(log):
        line = line.rstrip("\n")
        if line.startswith("Error"):
            return line
        if line.startswith(f"seam {mode} {corner} links "):
            links = int(line.split()[-1])
        elif line.startswith("path "):
            match = PATH_LINE.match(line)
            if not match:
                return f"unparsed line: {line}"
            skew, pin, check, none, slack, start, end = match.groups()
            paths.append((float(skew), pin, check, None if none else float(slack), start, end))
        elif line.startswith("unannotated "):
            annotated = int(line.split()[1])
        elif line == "seam done":
            finished = True
    if not finished or links is None or annotated is None:
        return "the session stopped before its last report"
    if len(paths) != 2 * links * len(skews):
        return f"{len(paths)} path lines for {links} seam nets at {len(skews)} skews"
    return {"paths": paths, "unannotated": annotated}


def run_all(skews, arguments, work, label, jobs):
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_session, mode, corner, skews, *arguments, os.path.join(work, f"{label}_{mode}_{corner}.log")):
                   (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    failed = [f"{mode} {corner}: {result}" for (mode, corner), result in results.items() if isinstance(result, str)]
    return results, failed


def worst(paths, check, skew):
    timed = [path for path in paths if path[0] == skew and path[2] == check and path[3] is not None]
    return min(timed, key=lambda path: path[3]) if timed else None


def main(netlist, wrapper, spef_prefix, work):
    if shutil.which("sta") is None:
        print("seam_timing: FAIL: sta is not on the PATH")
        return 1
    os.makedirs(work, exist_ok=True)
    jobs = int(os.environ.get("SEAM_JOBS", "4"))
    arguments = (netlist, wrapper, spef_prefix)

    # ZERO SKEW
    results, failed = run_all([0.0], arguments, work, "zero", jobs)
    if failed:
        print("\n".join(f"seam_timing: FAIL: {text}" for text in sorted(failed)))
        return 1
    failures = 0
    print(f"{'mode':<8} {'corner':<6} {'timed':>5} {'setup':>8}  {'hold':>8}  worst setup path / worst hold path (ns)")
    with open(os.path.join(work, "crossings.txt"), "w") as table:
        for mode in MODES:
            for corner in CORNERS:
                paths = results[(mode, corner)]["paths"]
                for skew, pin, check, slack, start, end in paths:
                    text = "untimed" if slack is None else f"{slack:8.4f} {start} {end}"
                    table.write(f"{mode} {corner} {pin} {check} {text}\n")
                setup, hold = worst(paths, "setup", 0.0), worst(paths, "hold", 0.0)
                timed = len({path[1] for path in paths if path[3] is not None})
                if setup is None or hold is None:
                    print(f"seam_timing: FAIL: {mode} {corner}: no path crosses the seam")
                    failures += 1
                    continue
                print(f"{mode:<8} {corner:<6} {timed:>5} {setup[3]:8.3f}  {hold[3]:8.3f}  {setup[4]} -> {setup[5]}")
                print(f"{'':<41}{hold[4]} -> {hold[5]}")
                for path in paths:
                    if path[3] is not None and path[3] < 0.0:
                        print(f"seam_timing: FAIL: {mode} {corner} {path[2]} {path[3]:.3f} ns through {path[1]}, {path[4]} -> {path[5]}")
                        failures += 1
    annotated = {result["unannotated"] for result in results.values()}
    print(f"seam nets: {max(annotated)} load pins of u_lower carry no wire of their own extraction")
    if failures:
        print(f"seam_timing: FAIL: {failures} failures at zero skew")
        return 1

    # TOLERATED SKEW
    # The skew is the lower instance's clk arrival less the upper one's. A late lower clock
    # takes from hold and an early one from setup, so the smallest zero-skew slacks bound it,
    # rounded down to the picosecond.
    every = [path for result in results.values() for path in result["paths"] if path[3] is not None]
    hold = min((path for path in every if path[2] == "hold"), key=lambda path: path[3])
    setup = min((path for path in every if path[2] == "setup"), key=lambda path: path[3])
    late = math.floor(hold[3] * 1000.0) / 1000.0
    early = math.floor(setup[3] * 1000.0) / 1000.0
    print(f"tolerated skew: lower clk up to {late:.3f} ns late (hold through {hold[1]}), "
          f"up to {early:.3f} ns early (setup through {setup[1]})")

    # CONFIRMATION
    probes = [late, -early, late + BEYOND, -(early + BEYOND)]
    confirmed, failed = run_all(probes, arguments, work, "skew", jobs)
    if failed:
        print("\n".join(f"seam_timing: FAIL: {text}" for text in sorted(failed)))
        return 1
    for skew, check, expect in ((late, "hold", True), (-early, "setup", True),
                                (late + BEYOND, "hold", False), (-(early + BEYOND), "setup", False)):
        applied = [path for result in confirmed.values() for path in result["paths"]
                   if abs(path[0] - skew) < 5e-4 and path[3] is not None]
        low = min(applied, key=lambda path: path[3])
        meets = all(path[3] >= 0.0 for path in applied)
        verdict = "pass" if meets == expect else "FAIL"
        failures += verdict == "FAIL"
        state = "every crossing meets" if meets else f"{low[2]} fails through {low[1]}"
        print(f"{verdict}: skew {skew:+.3f} ns, worst {low[2]} {low[3]:.3f} ns, {state}")

    if failures:
        print(f"seam_timing: FAIL: {failures} failed")
        return 1
    print("seam_timing: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: seam_timing.py NETLIST.v WRAPPER.v SPEF_PREFIX WORK_DIR")
    sys.exit(main(*sys.argv[1:]))
