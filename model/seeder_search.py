#!/usr/bin/env python3
"""Searches kt_seeder's RTL for the leading eight constituents that take it longest, and writes them as bench cases.

Every jet that the search runs is checked against the model's seed axes.
"""

import argparse
import multiprocessing
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import minke_model as model
from gen_cases import Source

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join("model", "seeder_harness.cpp")
VERILATOR = ["verilator", "--cc", "--exe", "--build", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "kt_seeder"]

DEFAULT_SEED = 1
DEFAULT_EVALUATIONS = 600000
DEFAULT_RTL = "rtl"
NAME = "worst"

# search shape
RANDOM_STARTS = 4000
CHAINS = 16
NEIGHBOURS = 25
PATIENCE = 40
CHUNK = 256


class Harness:
    """One harness process: a line of load_data in, a line of cycles and axes out."""

    def __init__(self, binary):
        self.process = subprocess.Popen([binary], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)

    def send(self, vectors):
        self.process.stdin.write("".join(f"{model.pack_group(c8):068x}\n" for c8 in vectors))
        self.process.stdin.flush()

    def receive(self, vectors):
        results = []
        for c8 in vectors:
            line = self.process.stdout.readline().split()
            if len(line) != 2 or not line[0].isdigit():
                raise RuntimeError(f"harness gave '{' '.join(line)}' for {c8}")
            results.append((int(line[0]), int(line[1], 16)))
        return results

    def close(self):
        self.process.stdin.close()
        if self.process.wait(timeout=60) != 0:
            raise RuntimeError(f"harness ended with status {self.process.returncode}")


def serve(binary, connection):
    """Worker process: runs its chunks on its own harness and the model, and returns both."""
    harness = Harness(binary)
    while True:
        vectors = connection.recv()
        if vectors is None:
            break
        try:
            # The model runs while the harness simulates, which hides almost all of its cost.
            harness.send(vectors)
            wanted = [model.pack_axes(model.kt_seed(list(c8))) for c8 in vectors]
            results = harness.receive(vectors)
            connection.send(("ok", [(cycles, axes, model_axes) for (cycles, axes), model_axes
                                    in zip(results, wanted)]))
        except Exception as error:
            connection.send(("error", f"{type(error).__name__}: {error}"))
    try:
        harness.close()
        connection.send(("closed", ""))
    except Exception as error:
        connection.send(("error", f"{type(error).__name__}: {error}"))


class Worker:
    def __init__(self, binary):
        self.connection, child = multiprocessing.Pipe()
        self.process = multiprocessing.Process(target=serve, args=(binary, child), daemon=True)
        self.process.start()
        child.close()

    def send(self, vectors):
        self.connection.send(vectors)

    def receive(self):
        try:
            kind, payload = self.connection.recv()
        except EOFError:
            raise RuntimeError(f"harness worker ended with status {self.process.exitcode}") from None
        if kind == "error":
            raise RuntimeError(payload)
        return payload

    def close(self):
        self.connection.send(None)
        self.receive()
        self.process.join(timeout=60)

    def stop(self):
        self.process.terminate()
        self.process.join(timeout=60)


class Pool:
    """Worker processes, each with its own harness. Every result carries the model's axes for its jet."""

    def __init__(self, binary, jobs):
        self.workers = [Worker(binary) for _ in range(jobs)]
        self.evaluations = 0

    def run(self, vectors):
        if not vectors:
            return []

        # Chunks go to the workers in turn and the results come back in input order, so the outcome does not
        # depend on which process finishes first. A chunk stays well inside a pipe's buffer.
        size = min(CHUNK, -(-len(vectors) // len(self.workers)))
        chunks = [vectors[i:i + size] for i in range(0, len(vectors), size)]
        results = []
        for first in range(0, len(chunks), len(self.workers)):
            group = chunks[first:first + len(self.workers)]
            for worker, chunk in zip(self.workers, group):
                worker.send(chunk)
            for worker, _ in zip(self.workers, group):
                results += worker.receive()
        self.evaluations += len(vectors)
        return results

    def close(self):
        for worker in self.workers:
            worker.close()

    def stop(self):
        for worker in self.workers:
            worker.stop()


def build_harness(rtl, build):
    source = os.path.join(rtl, "kt_seeder.sv")
    if not os.path.isfile(source):
        raise RuntimeError(f"{source} not found")
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "build.log")
    command = VERILATOR + ["-y", rtl, source, os.path.join(ROOT, HARNESS), "--Mdir", build, "-o", "Vseeder_search"]
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"Verilator failed, see {log}")
    return os.path.join(build, "Vseeder_search")


# Jets

def sort_c8(c8):
    return tuple(sorted(c8, key=lambda constituent: -constituent[0]))


def random_c8(source):
    c8 = []
    for _ in range(model.SEED_CONSTITUENTS):
        if source.chance(0.1):
            pt = 0
        else:
            pt = min(model.PT_MAX, int(2.0 ** (14.0 * source.uniform())))
        c8.append((pt, source.integer(model.COORD_MIN, model.COORD_MAX),
                   source.integer(model.COORD_MIN, model.COORD_MAX)))
    return sort_c8(c8)


# One field of one constituent: a new value anywhere in its range, or a step of a power of two either way.
def neighbour(source, c8):
    k = source.integer(0, model.SEED_CONSTITUENTS - 1)
    field = source.integer(0, 2)
    low, high, bits = (0, model.PT_MAX, model.PT_BITS) if field == 0 else \
        (model.COORD_MIN, model.COORD_MAX, model.COORD_BITS)
    if source.chance(0.25):
        value = source.integer(low, high)
    else:
        value = c8[k][field] + source.pick([-1, 1]) * (1 << source.integer(0, bits - 2))
    value = max(low, min(high, value))
    changed = list(c8[k])
    changed[field] = value
    return sort_c8(c8[:k] + (tuple(changed),) + c8[k + 1:])


class Mismatch(Exception):
    pass


def format_c8(c8):
    return " ".join(f"({pt} {eta} {phi})" for pt, eta, phi in c8)


class Checker:
    """Compares every evaluated jet's axes with the model's and, when the schedule is fixed, its time."""

    def __init__(self, expect_fixed):
        self.expect_fixed = expect_fixed
        self.compared = 0

    def check(self, vectors, results):
        for c8, (cycles, axes, wanted) in zip(vectors, results):
            self.compared += 1
            if axes != wanted:
                raise Mismatch(f"evaluation {self.compared}: RTL axes {axes:030x}, model {wanted:030x}, "
                               f"leading eight {format_c8(c8)}")
            if self.expect_fixed is not None and cycles != self.expect_fixed:
                raise Mismatch(f"evaluation {self.compared}: {cycles} cycles, expected {self.expect_fixed}, "
                               f"leading eight {format_c8(c8)}")


def search(pool, checker, source, evaluations):
    """Random starts, then hill-climbing chains that take the best neighbour when it is no shorter.

    Returns the first jet found at each seeder time.
    """
    found = {}

    def evaluate(vectors):
        results = pool.run(vectors)
        checker.check(vectors, results)
        for c8, (cycles, _, _) in zip(vectors, results):
            found.setdefault(cycles, c8)
        return [cycles for cycles, _, _ in results]

    starts = [random_c8(source) for _ in range(min(RANDOM_STARTS, evaluations))]
    cycles = evaluate(starts)
    ranked = sorted(range(len(starts)), key=lambda i: (-cycles[i], i))
    chains = [[starts[i], cycles[i], 0] for i in ranked[:CHAINS]]

    while pool.evaluations + CHAINS * NEIGHBOURS <= evaluations:
        batch = [neighbour(source, chain[0]) for chain in chains for _ in range(NEIGHBOURS)]
        cycles = evaluate(batch)
        for n, chain in enumerate(chains):
            options = range(n * NEIGHBOURS, (n + 1) * NEIGHBOURS)
            best = max(options, key=lambda i: (cycles[i], -i))
            if cycles[best] > chain[1]:
                chain[:] = [batch[best], cycles[best], 0]
            else:
                chain[2] += 1
                if cycles[best] == chain[1]:
                    chain[0] = batch[best]
            # A chain stuck on its plateau starts again, every other one from a fresh random jet and the rest from
            # a few random steps off the longest jet so far. The new start is not run itself: its best neighbour
            # is taken whatever its time.
            if chain[2] >= PATIENCE:
                if n % 2:
                    restart = random_c8(source)
                else:
                    restart = found[max(found)]
                    for _ in range(source.integer(2, 5)):
                        restart = neighbour(source, restart)
                chain[:] = [restart, -1, 0]
    return found


def pick_worst(found, count):
    """The first jet found at each of the longest distinct times."""
    times = sorted(found, reverse=True)[:count]
    return [(cycles, found[cycles]) for cycles in times]


# Case files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cases(out, worst, command):
    header = f"// Generated by {command}"
    jets = [model.pad_jet(list(c8)) for _, c8 in worst]
    count = f"{len(jets)} jet" + ("s" if len(jets) > 1 else "")

    os.makedirs(out, exist_ok=True)
    lines = [f"{header} ({count}, eight beat payloads a jet), do not edit"]
    for jet in jets:
        lines += [f"{payload:034x}" for payload in model.jet_payloads(jet)]
    lines.append("f" * 34)
    write_lines(os.path.join(out, f"jets_{NAME}.mem"), lines)

    for rounds in (1, 2, 3):
        lines = [f"{header} ({count} at R = {rounds}, counted from jets_{NAME}.mem since fffff is also "
                 "a result), do not edit"]
        lines += [f"{model.process_jet(jet, rounds)['result']:05x}" for jet in jets]
        lines.append("f" * 5)
        write_lines(os.path.join(out, f"results_{NAME}_r{rounds}.mem"), lines)

    lines = [f"{header}, do not edit", "// Seeder cycles (hex), the start cycle to the done cycle inclusive."]
    lines += [f"{cycles:04x} // {NAME} jet {n}" for n, (cycles, _) in enumerate(worst)]
    lines.append("f" * 4)
    write_lines(os.path.join(out, f"seeder_{NAME}.mem"), lines)

    blocks = [f"Generated by {command}, do not edit. Refit rounds 3."]
    for n, jet in enumerate(jets):
        blocks.append(model.format_detail(n, jet, model.process_jet(jet, 3), f"seeder {worst[n][0]} cycles"))
    write_lines(os.path.join(out, f"detail_{NAME}_r3.txt"), ["\n\n".join(blocks)])


def measure(pool, checker, paths):
    for path in paths:
        jets = model.read_jets(path)
        vectors = [tuple(jet[:model.SEED_CONSTITUENTS]) for jet in jets]
        results = pool.run(vectors)
        for n, (cycles, _, _) in enumerate(results):
            print(f"{os.path.basename(path)} jet {n}: {cycles} cycles")
        checker.check(vectors, results)
    fixed = "" if checker.expect_fixed is None else f", {checker.expect_fixed} cycles each"
    print(f"seeder_search: {checker.compared} jets measured, axes as the model's{fixed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=DEFAULT_RTL, help="folder holding kt_seeder.sv and its submodules")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--evaluations", type=int, default=DEFAULT_EVALUATIONS, help="seeder runs in all")
    parser.add_argument("--count", type=int, default=6, choices=range(3, 7), help="jets written")
    parser.add_argument("--jobs", type=int, default=4, help="harness processes")
    parser.add_argument("--out", help="folder for the case files, tests/cases unless --expect-fixed is given")
    parser.add_argument("--build", default=os.path.join("build", "worst", "seeder"), help="Verilator folder")
    parser.add_argument("--expect-fixed", type=int, metavar="CYCLES",
                        help="pass only if every jet takes exactly CYCLES, and write no cases without --out")
    parser.add_argument("--measure", nargs="+", metavar="JETS", help="only measure the jets of these files")
    options = parser.parse_args()

    began = time.time()
    checker = Checker(options.expect_fixed)
    pool = Pool(build_harness(options.rtl, options.build), options.jobs)
    try:
        if options.measure:
            measure(pool, checker, options.measure)
            found = None
        else:
            found = search(pool, checker, Source(options.seed), options.evaluations)
    except Mismatch as error:
        pool.close()
        print(f"seeder_search: {error}", file=sys.stderr)
        print(f"seeder_search: stopped at evaluation {checker.compared}, no files written", file=sys.stderr)
        return 1
    except BaseException:
        pool.stop()
        raise
    pool.close()
    if found is None:
        return 0

    elapsed = time.time() - began
    longest = max(found)
    print(f"seeder_search: seed {options.seed}, {pool.evaluations} evaluations in {elapsed:.0f} s, "
          f"{checker.compared} compared with the model, all equal")
    times = f"{len(found)} distinct seeder time" + ("s" if len(found) > 1 else "")
    print(f"seeder_search: {times}, the longest {longest} cycles")

    worst = pick_worst(found, options.count)
    if options.expect_fixed is not None:
        print(f"seeder_search: all {checker.compared} jets take {options.expect_fixed} cycles, as expected")
    elif len(worst) < options.count:
        print(f"seeder_search: {options.count} distinct times needed, no files written", file=sys.stderr)
        return 1

    out = options.out
    if out is None and options.expect_fixed is None:
        out = os.path.join("tests", "cases")
    if out is None:
        return 0

    command = f"python3 model/seeder_search.py --seed {options.seed} --evaluations {options.evaluations}"
    if options.count != 6:
        command += f" --count {options.count}"
    if os.path.normpath(options.rtl) != DEFAULT_RTL:
        command += f" --rtl {options.rtl}"
    if options.expect_fixed is not None:
        command += f" --expect-fixed {options.expect_fixed}"
    write_cases(out, worst, command)

    print(f"{'jet':<12} {'seeder cycles':>13}  leading eight (pT eta phi)")
    for n, (cycles, c8) in enumerate(worst):
        print(f"{NAME} jet {n:<3} {cycles:>13}  {format_c8(c8)}")
    print(f"seeder_search: files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
