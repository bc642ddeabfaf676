#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rate_runs.py   Bench rate runs over round trips and seeds
# ----------------------------------------------------------------------------
#
# Usage, from the root:
#   rate_runs.py release-rtt --logs DIR --jobs N --seeds 1:3 --sweep QUEUES BENCH FIRST:LAST:STEP [...]
#   rate_runs.py workload4 --logs DIR --jobs N --seeds 1:16 --bench BENCH
# A run that crashes, times out, ends without its BENCH line or with a failure
# other than a throughput miss, or whose figure line is missing or unparsed,
# makes the script exit 1 after the summary.

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

PERIOD = "+period_ns=1.111"
TIMEOUT = 900


class RunError(Exception):
    pass


def number_range(text):
    """FIRST:LAST[:STEP] as a list, LAST included."""
    parts = [int(part) for part in text.split(":")]
    if len(parts) == 2:
        parts.append(1)
    if len(parts) != 3 or parts[2] < 1 or parts[1] < parts[0]:
        raise argparse.ArgumentTypeError(f"'{text}' is not FIRST:LAST[:STEP]")
    return list(range(parts[0], parts[1] + 1, parts[2]))


def run_bench(bench, arguments, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run([bench] + arguments + [PERIOD], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RunError(f"{log}: no end within {TIMEOUT} s")
    except OSError as error:
        raise RunError(f"{log}: {error}")
    if result.returncode != 0:
        raise RunError(f"{log}: exit status {result.returncode}")
    return log.read_text().splitlines()


def bench_outcome(log, lines):
    """'pass', or 'miss' when every failure of the run is a throughput failure."""
    ends = [line for line in lines if line.startswith("BENCH ")]
    if not ends:
        raise RunError(f"{log}: no BENCH line")
    if ends[-1] == "BENCH PASS":
        return "pass"
    match = re.fullmatch(r"BENCH FAIL  (\d+) failures in test \S+", ends[-1])
    if not match:
        raise RunError(f"{log}: unparsed end line '{ends[-1]}'")

    # Every failure must be printed and be a throughput failure
    failures = [line for line in lines if re.match(r"\d+  FAIL  ", line)]
    others = [line for line in failures if not re.match(r"\d+  FAIL  throughput ", line)]
    if others:
        raise RunError(f"{log}: {others[0]}")
    if len(failures) != int(match.group(1)):
        raise RunError(f"{log}: {match.group(1)} failures, {len(failures)} printed")
    return "miss"


def one_line(log, lines, pattern, what):
    """Groups of the one line that holds the prefix, which must match the whole pattern."""
    prefix, regex = pattern
    candidates = [line for line in lines if prefix in line]
    if not candidates:
        raise RunError(f"{log}: no {what} line")
    if len(candidates) > 1:
        raise RunError(f"{log}: {len(candidates)} {what} lines")
    match = re.fullmatch(regex, candidates[0])
    if not match:
        raise RunError(f"{log}: unparsed {what} line '{candidates[0]}'")
    return match.groups()


# ============================================================================
# Release round trip with every queue active
# ============================================================================

RTT_FIGURE = ("FIGURE release_rtt ",
              r"FIGURE release_rtt queues (\d+) rtt (\d+) seed (\d+) start (\d+) window (\d+) "
              r"cycles_per_packet (\d+\.\d+) long_window (\d+) long_cycles_per_packet (\d+\.\d+) "
              r"picks (\d+) releases (\d+)")


def release_rtt_run(job, logs):
    queues, bench, rtt, seed = job
    log = logs / f"q{queues}.rtt{rtt}.seed{seed}.log"
    lines = run_bench(bench, ["+test=release_rtt", f"+rtt={rtt}", f"+seed={seed}"], log)
    outcome = bench_outcome(log, lines)
    groups = one_line(log, lines, RTT_FIGURE, "FIGURE release_rtt")
    if [int(value) for value in groups[:3]] != [queues, rtt, seed]:
        raise RunError(f"{log}: figure for queues {groups[0]} rtt {groups[1]} seed {groups[2]}")
    return {"window": int(groups[4]), "rate": float(groups[5]), "long_window": int(groups[6]),
            "long_rate": float(groups[7]), "outcome": outcome}


def release_rtt_summary(queues, round_trips, seeds, results, key, window):
    """Largest round trip up to which every seed held 2.000, and the figures just above it."""
    held = [all(results[(queues, rtt, seed)][key] <= 2.0 for seed in seeds) for rtt in round_trips]
    count = 0
    while count < len(held) and held[count]:
        count += 1
    text = f"over {window} cycles "
    text += f"2.000 on every seed up to rtt {round_trips[count - 1]}" if count > 0 else "2.000 at no rtt swept"
    if count < len(held):
        above = round_trips[count]
        figures = " ".join(f"{results[(queues, above, seed)][key]:.4f}" for seed in seeds)
        text += f", at rtt {above} {figures}"
        again = [rtt for rtt, good in zip(round_trips[count:], held[count:]) if good]
        if again:
            text += f", again 2.000 at rtt {' '.join(str(rtt) for rtt in again)}"
    return text


def release_rtt(arguments):
    jobs = []
    sweeps = []
    for queues, bench, text in arguments.sweep:
        round_trips = number_range(text)
        sweeps.append((int(queues), round_trips))
        jobs += [(int(queues), bench, rtt, seed) for rtt in round_trips for seed in arguments.seeds]
    results, errors = run_all(jobs, release_rtt_run, arguments)

    for queues, bench, rtt, seed in jobs:
        if (queues, rtt, seed) in results:
            result = results[(queues, rtt, seed)]
            print(f"release-rtt: queues {queues:2d}  rtt {rtt:3d}  seed {seed:2d}  cycles per packet "
                  f"{result['rate']:.4f} over {result['window']}  {result['long_rate']:.4f} over "
                  f"{result['long_window']}  bench {result['outcome']}")
    for error in errors:
        print(f"release-rtt: run failed: {error}")

    for queues, round_trips in sweeps:
        done = all((queues, rtt, seed) in results for rtt in round_trips for seed in arguments.seeds)
        if not done:
            print(f"release-rtt: summary queues {queues}: incomplete")
            continue
        first = results[(queues, round_trips[0], arguments.seeds[0])]
        misses = sum(results[(queues, rtt, seed)]["outcome"] == "miss" for rtt in round_trips for seed in arguments.seeds)
        print(f"release-rtt: summary queues {queues}: "
              f"{release_rtt_summary(queues, round_trips, arguments.seeds, results, 'rate', first['window'])}; "
              f"{release_rtt_summary(queues, round_trips, arguments.seeds, results, 'long_rate', first['long_window'])}; "
              f"judged to rtt {8 * queues - 2}, {misses} runs missed")
    return errors


# ============================================================================
# Four and eight queues over seeds
# ============================================================================

PHASES = ["queues 0 to 3", "queues 0 to 7"]


def workload4_run(job, logs):
    bench, seed = job
    log = logs / f"workload4.seed{seed}.log"
    lines = run_bench(bench, ["+test=workload4", f"+seed={seed}"], log)
    outcome = bench_outcome(log, lines)
    result = {"outcome": outcome}
    for phase in PHASES:
        pattern = (f"  {phase}: ", rf"\d+  {phase}: (\d+\.\d+) cycles per packet over (\d+) cycles from cycle (\d+)")
        rate, window, start = one_line(log, lines, pattern, phase)
        result[phase] = (float(rate), int(window), int(start))
    return result


def workload4(arguments):
    jobs = [(arguments.bench, seed) for seed in arguments.seeds]
    results, errors = run_all(jobs, workload4_run, arguments)

    for bench, seed in jobs:
        if seed in results:
            result = results[seed]
            figures = "  ".join(f"{phase} {result[phase][0]:.3f} over {result[phase][1]} from {result[phase][2]}"
                                for phase in PHASES)
            print(f"perf-seeds: seed {seed:2d}  {figures}  bench {result['outcome']}")
    for error in errors:
        print(f"perf-seeds: run failed: {error}")

    if len(results) != len(jobs):
        print(f"perf-seeds: summary: incomplete, {len(results)} of {len(jobs)} runs")
        return errors
    parts = []
    for phase in PHASES:
        rates = {seed: results[seed][phase][0] for seed in results}
        worst = max(rates, key=lambda seed: rates[seed])
        above = sum(rate > 2.0 for rate in rates.values())
        parts.append(f"{phase} {min(rates.values()):.3f} to {rates[worst]:.3f}, worst at seed {worst}, "
                     f"{above} of {len(rates)} above 2.000")
    print(f"perf-seeds: summary {len(results)} seeds: {'; '.join(parts)}")
    return errors


# ============================================================================
# Runs
# ============================================================================

def run_all(jobs, function, arguments):
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(function, job, arguments.logs): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            try:
                result = future.result()
            except RunError as error:
                errors.append(str(error))
                continue
            key = job[1] if function is workload4_run else (job[0], job[2], job[3])
            results[key] = result
    return results, sorted(errors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["release-rtt", "workload4"])
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--seeds", type=number_range, required=True)
    parser.add_argument("--sweep", nargs=3, action="append", metavar=("QUEUES", "BENCH", "FIRST:LAST:STEP"))
    parser.add_argument("--bench")
    arguments = parser.parse_args()
    arguments.logs.mkdir(parents=True, exist_ok=True)

    if arguments.mode == "release-rtt":
        if not arguments.sweep:
            parser.error("release-rtt needs --sweep")
        errors = release_rtt(arguments)
    else:
        if not arguments.bench:
            parser.error("workload4 needs --bench")
        errors = workload4(arguments)

    if errors:
        prefix = "release-rtt" if arguments.mode == "release-rtt" else "perf-seeds"
        print(f"{prefix}: {len(errors)} runs failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
