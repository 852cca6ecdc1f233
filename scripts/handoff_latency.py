#!/usr/bin/env python3
"""Runs the workload test on the RTL and on the final netlist and writes their FIGURE lines."""
import hashlib
import shlex
import subprocess
import sys
import time

SOURCES = ["rtl", "tb", "model", "design.json"]


def run(command):
    """FIGURE values of one run, or an error text when the run did not pass."""
    started = time.time()
    result = subprocess.run(shlex.split(command), capture_output=True, text=True, check=False)
    took = time.time() - started
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    own = [line for line in lines if not line.startswith("- ") and line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    if result.returncode != 0 or not own or own[-1] != "BENCH PASS" or failed:
        tail = "\n".join(lines[-15:])
        return None, took, f"exit {result.returncode}, last lines:\n{tail}"
    return figures, took, ""


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main(target, layout, rtl_command, gate_command):
    with open(layout, "rb") as stream:
        layout_hash = hashlib.sha256(stream.read()).hexdigest()
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--", *SOURCES).splitlines()

    results = {}
    for name, command in (("RTL", rtl_command), ("netlist", gate_command)):
        figures, took, error = run(command)
        if figures is None:
            print(f"handoff_latency: FAIL the {name} run did not pass ({command}): {error}")
            return 1
        if not figures:
            print(f"handoff_latency: FAIL the {name} run printed no FIGURE lines ({command})")
            return 1
        results[name] = (figures, took, command)

    names = list(results["RTL"][0])
    for name in results["netlist"][0]:
        if name not in names:
            names.append(name)
    width = max(len(name) for name in names)
    lines = [
        "Workload figures of roseburg_swc on the RTL and on the final netlist",
        "",
        f"Commit: {commit}" + (f" (with uncommitted changes in {len(changed)} files of rtl, tb, model)" if changed else ""),
        f"Layout: final DEF, sha256 {layout_hash}",
    ]
    for name, (_, took, command) in results.items():
        lines.append(f"{name} run ({took:.0f} s): {command}")
    lines += ["", f"{'Figure':{width}s}  {'RTL':>8s}  {'Netlist':>8s}"]
    differ = []
    for name in names:
        rtl = results["RTL"][0].get(name, "missing")
        gate = results["netlist"][0].get(name, "missing")
        lines.append(f"{name:{width}s}  {rtl:>8s}  {gate:>8s}")
        if rtl != gate:
            differ.append(name)
    print("\n".join(lines))
    if differ:
        print(f"handoff_latency: FAIL the netlist differs from the RTL in {', '.join(differ)}")
        return 1
    with open(target, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print('usage: handoff_latency.py OUT.txt FINAL.def "RTL COMMAND" "NETLIST COMMAND"')
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
