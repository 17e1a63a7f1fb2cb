#!/usr/bin/env python3
"""Compares the RTL at the ports with the RTL of a release, by proof or by random stimulus."""

import argparse
import concurrent.futures
import io
import os
import re
import subprocess
import sys
import tarfile

import simulation

DEFINITION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
DIFFERENCE = re.compile(r"^DIFFERENCE cycle (\d+) port (\S+) release (\S+) current (\S+)", re.M)
COUNT = re.compile(r"^COUNT (\w+) (\d+)$", re.M)
DONE = re.compile(r"^HISTORY DONE seed (\d+) cycles (\d+)$", re.M)
READ_TIMING = re.compile(r"^READ TIMING: (.*)$", re.M)

# Least that each seed's workload must reach, or the comparison says too little.
FLOORS = {
    "triggers": 10000,
    "prefetches": 2000,
    "streams_prefetching": 16,
    "allocations": 500,
    "confirmations": 100,
    "prefetch_hit_triggers": 200,
    "filter_drops": 20,
    "reports": 1000,
    "cfg_responses": 100,
    "cfg_errors": 5,
    "rst_n": 3,
    "pf_rst_n": 3,
    "cfg_rst_n": 3,
}
BIST_FLOORS = {"bist_done": 1}

PROOF_VERDICTS = {
    "0": "proven",
    "1": "different",
    "2": "undecided",
    "3": "refused",
    "4": "refused",
}


class CheckError(Exception):
    pass


class Difference(CheckError):
    pass


class ReadTiming(CheckError):
    pass


# RELEASED SOURCES
def read_file_list(path):
    """Returns the source paths of a file list, taken from the folder above the list's own."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    files = []
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"(//|#).*$", "", line).strip()
            for word in line.split():
                if word.startswith("+") or word.startswith("-"):
                    raise CheckError(f"{path}: option {word} in the file list is not supported")
                files.append(os.path.join(root, word))
    if not files:
        raise CheckError(f"{path} lists no sources")
    return files


def extract_release(commit, out):
    """Writes the release's rtl/ folder from the repository's history into out/rtl."""
    try:
        full = subprocess.run(["git", "rev-parse", "--verify", f"{commit}^{{commit}}"], check=True,
                              capture_output=True, text=True).stdout.strip()
        archive = subprocess.run(["git", "archive", "--format=tar", full, "rtl"], check=True,
                                 capture_output=True).stdout
    except subprocess.CalledProcessError as error:
        raise CheckError(f"commit {commit} has no rtl/ folder: {error.stderr.strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(out, filter="data")
    return full


def prefix_sources(files, prefix, out):
    """Copies the sources with every module and package they define renamed by the prefix."""
    texts = {}
    names = set()
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
        names.update(match.group(2) for match in DEFINITION.finditer(texts[path]))
    if not names:
        raise CheckError("the released sources define no module")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    os.makedirs(out, exist_ok=True)
    written = []
    for path in files:
        target = os.path.join(out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), texts[path]))
        written.append(target)
    return written, sorted(names)


def prepare(arguments):
    out = arguments.out
    released = os.path.join(out, "released")
    full = extract_release(arguments.commit, released)
    for patch in arguments.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", released, "-i",
                                 os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch} does not apply to release {arguments.release}: "
                             f"{(result.stdout + result.stderr).strip()}")
        print(f"release {arguments.release} takes {patch}")
    released_files = read_file_list(os.path.join(released, "rtl", "files.f"))
    current_files = read_file_list(arguments.rtl)
    prefixed, names = prefix_sources(released_files, arguments.prefix, os.path.join(released, "prefixed"))
    with open(os.path.join(out, "released_sources.txt"), "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in released_files) + "\n")
    simulation.write_file_list(os.path.join(out, "bench.f"),
                               arguments.model + prefixed + current_files + arguments.bench)
    print(f"release {full[:12]}: {len(released_files)} files, {len(names)} modules and packages renamed "
          f"with the prefix {arguments.prefix}")


# VERDICT
def run_seed(command, file_list, out, seed, cycles, bist, limit_s):
    log = os.path.join(out, f"seed_{seed}.log")
    plusargs = [f"+seed={seed}", f"+cycles={cycles}", f"+bist={1 if bist else 0}"]
    try:
        code, text, seconds = simulation.run(command, file_list, log, limit_s, plusargs)
    except simulation.SimulationError as error:
        return {"seed": seed, "error": str(error), "log": log}
    return {"seed": seed, "code": code, "text": text, "seconds": seconds, "log": log, "bist": bist}


def judge_seed(result, cycles):
    """Returns (cycles simulated, counts); raises CheckError on a difference or a short run."""
    seed = result["seed"]
    if "error" in result:
        raise CheckError(f"seed {seed}: {result['error']}")
    text = result["text"]
    late = READ_TIMING.search(text)
    if late:
        raise ReadTiming(f"seed {seed}: {late.group(1)}, see {result['log']}")
    difference = DIFFERENCE.search(text)
    if difference:
        cycle, port, released, current = difference.groups()
        raise Difference(f"{port} at cycle {cycle} of seed {seed} (release {released}, current {current}), "
                         f"found by random stimulus, see {result['log']}")
    done = DONE.search(text)
    if result["code"] != 0 or not done:
        raise CheckError(f"seed {seed}: the simulation ended without finishing (exit {result['code']}), "
                         f"see {result['log']}")
    if int(done.group(2)) != cycles:
        raise CheckError(f"seed {seed} ran {done.group(2)} cycles, not {cycles}")
    counts = {name: int(value) for name, value in COUNT.findall(text)}
    floors = dict(FLOORS, **(BIST_FLOORS if result["bist"] else {}))
    for name, least in floors.items():
        if name not in counts:
            raise CheckError(f"seed {seed}: no count of {name} in {result['log']}")
        if counts[name] < least:
            raise CheckError(f"seed {seed}: the workload reached too little, {counts[name]} {name} "
                             f"(at least {least}), see {result['log']}")
    return int(done.group(2)), counts


def simulate(arguments):
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    bist_seeds = {int(seed) for seed in arguments.bist_seeds.split(",") if seed}
    file_list = os.path.join(arguments.out, "bench.f")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_seed, arguments.simulator, file_list, arguments.out, seed, arguments.cycles,
                               seed in bist_seeds, arguments.time_limit) for seed in seeds]
        results = [future.result() for future in futures]
    total = 0
    sums = {}
    for result in results:
        cycles, counts = judge_seed(result, arguments.cycles)
        total += cycles
        for name, value in counts.items():
            sums[name] = sums.get(name, 0) + value
        print(f"seed {result['seed']}: {cycles} cycles in {result['seconds']:.0f} s, "
              f"{counts['triggers']} triggers, {counts['prefetches']} prefetches, "
              f"{counts['allocations']} allocations, {counts['confirmations']} confirmations, "
              f"{counts['cfg_responses']} configuration responses, "
              f"resets {counts['rst_n']}/{counts['pf_rst_n']}/{counts['cfg_rst_n']}, "
              f"MBIST {counts['bist_done']} of {counts['bist_starts']}")
    print(f"in all: {sums['triggers']} triggers taken, {sums['prefetches']} prefetches, "
          f"{sums['allocations']} stream allocations, {sums['confirmations']} confirmations, "
          f"{sums['cfg_responses']} configuration responses, {sums['bist_done']} MBIST runs")
    return total, len(seeds)


def judge(arguments):
    release = arguments.release
    with open(arguments.proof_status) as handle:
        words = handle.read().split()
    if not words:
        raise CheckError(f"{arguments.proof_status} is empty")
    status = words[0]
    if status == "off":
        print("equivalence checker: not run, since the proof was switched off for this run")
    elif status == "synthesis":
        raise CheckError(f"synthesis of the current RTL failed, see {arguments.proof_log}")
    else:
        proof = PROOF_VERDICTS.get(status, "failed")
        seconds = f" after {words[1]} s" if len(words) > 1 else ""
        print(f"equivalence checker: {proof} (exit {status}){seconds}, see {arguments.proof_log}")
        if proof == "proven":
            return f"PASS  RTL matches release {release} at the ports: proven by the equivalence checker"
        if proof == "different":
            raise Difference(f"the equivalence checker found a difference (exit 1), see {arguments.proof_log}")
        if status == "9":
            raise CheckError(f"the reference or the job of the proof could not be written, see {arguments.proof_log}")
        if proof == "failed":
            raise CheckError(f"the equivalence checker or its inputs failed (exit {status}), "
                             f"see {arguments.proof_log}")
    cycles, seeds = simulate(arguments)
    return (f"PASS  RTL matches release {release} at the ports: no difference in {cycles} cycles over {seeds} "
            f"seeds of random stimulus")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="take the released RTL from the history and write the bench files")
    step.add_argument("--release", required=True, help="release name for the verdict")
    step.add_argument("--commit", required=True)
    step.add_argument("--rtl", required=True, help="file list of the current RTL")
    step.add_argument("--patch", action="append", default=[], help="change to apply to the released RTL (repeat)")
    step.add_argument("--prefix", required=True, help="prefix of the released modules")
    step.add_argument("--model", action="append", default=[], help="macro or cell model (repeat)")
    step.add_argument("--bench", action="append", required=True, help="bench file (repeat)")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge", help="read the proof's exit code and simulate where it decided nothing")
    step.add_argument("--release", required=True, help="release name for the verdict")
    step.add_argument("--proof-status", required=True, help="file with the checker's exit code and seconds")
    step.add_argument("--proof-log", default="")
    step.add_argument("--simulator", required=True)
    step.add_argument("--seeds", required=True, help="comma-separated seeds")
    step.add_argument("--bist-seeds", default="", help="seeds that also run MBIST")
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--jobs", type=int, default=1)
    step.add_argument("--time-limit", type=int, default=600, help="seconds for one seed")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        else:
            print(judge(arguments))
    except Difference as error:
        print(f"FAIL  RTL differs from release {arguments.release} at the ports: {error}")
        sys.exit(1)
    except ReadTiming as error:
        print(f"FAIL  SRAM read data taken late: {error}")
        sys.exit(1)
    except (CheckError, simulation.SimulationError, OSError) as error:
        print(f"FAIL  RTL against release {arguments.release}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
