#!/usr/bin/env python3
# Sustained rate over seeds

import argparse
import pathlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SLICES = 4
SLICE_LINE = re.compile(r"slice (\d+) accepted (\d+) beats in cycles (\d+) to (\d+), ([0-9.]+) per 1000 cycles")
FIGURE_LINE = re.compile(r"^FIGURE sustained_beats_per_kcycle (\d+)$", re.M)


def run_seed(bench, seed, args, out):
    log = out / f"seed_{seed}.log"
    command = [str(bench), "+test=workload", f"+seed={seed}", f"+workload_cbs={args.cbs}",
               f"+warmup_cycles={args.warmup}", f"+window_cycles={args.window}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    result = {"seed": seed, "seconds": seconds, "log": log, "rates": {}, "error": None}

    # read the verdict as the bench target does: the last bench line must be BENCH PASS
    bench_lines = [line for line in text.splitlines() if not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else ""
    if code != 0 or last != "BENCH PASS" or "BENCH FAIL" in text:
        failure = [line for line in bench_lines if line.startswith(("ERROR", "BENCH FAIL"))]
        result["error"] = failure[0] if failure else f"exit code {code}, last line '{last}'"
        return result

    # take every slice's rate and the window it was measured over
    for match in SLICE_LINE.finditer(text):
        slice_index = int(match.group(1))
        result["rates"][slice_index] = float(match.group(5))
        result["window"] = int(match.group(4)) - int(match.group(3))
    figure = FIGURE_LINE.search(text)
    if len(result["rates"]) != SLICES or figure is None:
        result["error"] = "passed without a rate for every slice and the figure"
    elif result["window"] < args.window:
        result["error"] = f"window of {result['window']} cycles, shorter than {args.window}"
    else:
        result["figure"] = int(figure.group(1))
    return result


def main():
    parser = argparse.ArgumentParser(description="Run the workload over a long window at several seeds.")
    parser.add_argument("--bench", default="build/bench/obj/Vtbr_tb")
    parser.add_argument("--out", default="build/bench/sustained")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--window", type=int, default=120000)
    parser.add_argument("--warmup", type=int, default=4000)
    parser.add_argument("--cbs", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    bench = pathlib.Path(args.bench)
    if not bench.is_file():
        print(f"SUSTAINED FAIL: no bench binary at {bench}")
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"workload of {args.cbs}-CB TBs, warm-up {args.warmup} cycles, window of at least {args.window} cycles, "
          f"{len(args.seeds)} seeds, {args.jobs} at a time, logs in {out}")
    header = "seed  " + "".join(f"slice {s}  " for s in range(SLICES)) + "slowest  figure  seconds"
    print(header, flush=True)

    # report each seed as it ends
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda seed: run_seed(bench, seed, args, out), args.seeds):
            results.append(result)
            if result["error"]:
                print(f"{result['seed']:4d}  FAIL {result['error']} ({result['log']})", flush=True)
                continue
            rates = result["rates"]
            cells = "".join(f"{rates[s]:7.1f}  " for s in range(SLICES))
            print(f"{result['seed']:4d}  {cells}{min(rates.values()):7.1f}  {result['figure']:6d}  "
                  f"{result['seconds']:7.1f}", flush=True)

    # slowest slice at the worst seed
    passed = [result for result in results if not result["error"]]
    failed = len(results) - len(passed)
    if passed:
        worst = min(passed, key=lambda result: min(result["rates"].values()))
        slice_index = min(worst["rates"], key=worst["rates"].get)
        print(f"slowest: slice {slice_index} at seed {worst['seed']}, {worst['rates'][slice_index]:.1f} beats per "
              f"1000 cycles (figure {worst['figure']}) over {worst['window']} cycles")
    print(f"{len(passed)} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
