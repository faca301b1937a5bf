#!/usr/bin/env python3
"""Prove the synthesized netlist against the RTL unit by unit with eqcheck."""
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);", re.M | re.S)
CHANGED_CELLS = [("AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"), ("NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R")]


def modules(text):
    """Module name to (start, end, ports) for every module of a netlist."""
    found = {}
    for match in MODULE.finditer(text):
        end = text.index("endmodule", match.end()) + len("endmodule")
        ports = [port.strip() for port in match.group(2).split(",")]
        found[match.group(1)] = (match.start(), end, ports)
    return found


def boxes_of(words, names):
    """The black-box declarations of these modules in a reference."""
    found = modules(words)
    missing = [name for name in names if name not in found]
    if missing:
        raise RuntimeError(f"the top's reference declares no box for {' '.join(missing)}")
    return "\n".join("(* blackbox *)\n" + words[found[name][0]:found[name][1]] for name in names)


def change_gate(text, start=0, end=None):
    """The text with the first two-input AND (or NAND) between start and end turned into an OR (NOR)."""
    end = len(text) if end is None else end
    for cell, other in CHANGED_CELLS:
        place = re.compile(r"^(\s+)" + cell + r"(\s)", re.M).search(text, start, end)
        if place:
            name = text[place.end():text.index("(", place.end())].strip()
            return text[:place.start(1)] + place.group(1) + other + text[place.end() - 1:], name
    raise RuntimeError("no gate to change was found")


class Job:
    def __init__(self, name, top, template, inputs, failing=False):
        self.name, self.top, self.template, self.inputs, self.failing = name, top, template, inputs, failing
        self.status, self.seconds, self.verdict = None, 0.0, "not run"

    def passed(self):
        if self.failing:
            return self.status == 1 or (self.status == 2 and "differs" in self.verdict)
        return self.status == 0


def run_job(job, args, folder, budget):
    start = time.time()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    inputs = folder / "in"
    inputs.mkdir()
    for name, text in job.inputs.items():
        if callable(text):
            text = text(job, folder)
        (inputs / name).write_text(text)
    ports = modules((inputs / "netlist.v").read_text())[job.top][2]
    clocks = ", ".join(f"'{clock}'" for clock in args.clocks if clock in ports)
    liberty = ", ".join(f"'{path}'" for path in args.liberty)
    # the checker replays its certificate beside the search, so the search gets two threads less
    threads = max(1, args.threads - 2)
    job_text = job.template.read_text()
    for key, value in (("TOP", job.top), ("LIBERTY", liberty), ("CLOCKS", clocks),
                       ("THREADS", str(threads)), ("BUDGET", str(budget))):
        job_text = job_text.replace(key, value)
    (folder / "job.yaml").write_text(job_text)
    with open(folder / "run.log", "w") as log:
        job.status = subprocess.run([args.checker, "--config", "job.yaml"], cwd=os.path.realpath(folder),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=budget + 600).returncode
    verdicts = [line for line in (folder / "run.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    job.verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else f"no verdict, exit {job.status}"
    job.seconds = time.time() - start


def words_reference(args, top, boxes):
    """Text of the word-level reference of one module, written by synthesis from the RTL."""
    def make(job, folder):
        env = dict(os.environ, REFERENCE_TOP=top, REFERENCE_BOXES=" ".join(boxes),
                   REFERENCE_OUT=str(folder / "words.v"), SYNTH_THREADS=str(args.threads))
        with open(folder / "reference.log", "w") as log:
            status = subprocess.run([args.synthesis, args.reference_script], env=env,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        if status != 0 or not (folder / "words.v").exists():
            raise RuntimeError(f"the reference of {top} was not written (exit {status}, {folder / 'reference.log'})")
        return (folder / "words.v").read_text()
    return make


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, type=pathlib.Path, help="netlist with the units kept")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="flat netlist of layout")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--budget", type=int, default=4800, help="seconds for all jobs together")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--reference-script", required=True)
    parser.add_argument("--template", required=True, type=pathlib.Path)
    parser.add_argument("--flat-template", required=True, type=pathlib.Path)
    args = parser.parse_args()

    units_text = args.units.read_text()
    flat_text = args.netlist.read_text()
    found = modules(units_text)
    if args.top not in found:
        sys.exit(f"{args.units} holds no module {args.top}")
    units = sorted((name for name in found if name != args.top), key=lambda name: found[name][0] - found[name][1])
    if not units:
        sys.exit(f"{args.units} keeps no unit")

    jobs = []
    for unit in units:
        jobs.append(Job(unit, unit, args.template, {"netlist.v": units_text,
                        "words.v": words_reference(args, unit, [])}))
    start, end = found[args.top][:2]
    top_text = units_text[start:end] + "\n"
    jobs.append(Job(args.top, args.top, args.template, {
        "words.v": words_reference(args, args.top, units),
        "netlist.v": lambda job, folder: top_text + boxes_of((folder / "in" / "words.v").read_text(), units) + "\n"}))
    jobs.append(Job("flat", args.top, args.flat_template, {"units.v": units_text, "netlist.v": flat_text}))

    # copies with one gate changed, in the smallest unit and in the flat netlist
    smallest = units[-1]
    try:
        changed_units, changed_unit_gate = change_gate(units_text, *found[smallest][:2])
        changed_flat, changed_flat_gate = change_gate(flat_text)
    except RuntimeError as error:
        sys.exit(str(error))
    jobs.append(Job(f"{smallest}_changed", smallest, args.template, {"netlist.v": changed_units,
                    "words.v": words_reference(args, smallest, [])}, failing=True))
    jobs.append(Job("flat_changed", args.top, args.flat_template, {"units.v": units_text, "netlist.v": changed_flat},
                    failing=True))

    # jobs run one at a time with all threads, because the checker's engines race each other and a unit
    # with one thread took twenty times as long
    # each job gets what is left of the budget
    args.out.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    for job in jobs:
        left = int(args.budget - (time.time() - begin))
        if left < 60:
            job.status, job.verdict = -1, "the budget was spent before this job"
            continue
        try:
            run_job(job, args, args.out / job.name, left)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            job.status, job.verdict = -1, str(error)

    lines = [f"{'job':22s} {'seconds':>8s} {'exit':>4s}  verdict"]
    failed = [job.name for job in jobs if not job.passed()]
    for job in jobs:
        lines.append(f"{job.name:22s} {job.seconds:8.0f} {job.status!s:>4s}  {job.verdict[:160]}")
    lines.append(f"changed gates: {changed_unit_gate} in {smallest} and {changed_flat_gate} in the flat netlist, "
                 "whose jobs must find a difference")
    lines.append(f"wall time {time.time() - begin:.0f} s")
    lines.append("PASS" if not failed else f"FAIL: {' '.join(failed)}")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
