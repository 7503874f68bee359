#!/usr/bin/env python3
"""Replay CI's schedule with the step times of a run, under two rankings of the steps."""

import argparse
import heapq
import re
import shlex
import sys

PASSED = re.compile(r"^ci: step (\S+) passed in (\d+) s ")


def read_steps(path):
    """Steps of ci_steps.sh in their order: name, needs, after and threads."""
    steps = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        if not line.startswith("step "):
            continue
        words = shlex.split(line)
        step = {"name": words[1], "needs": [], "after": [], "threads": 1}
        index = 2
        while index < len(words) and words[index].startswith("--"):
            if words[index] == "--threads":
                step["threads"] = int(words[index + 1])
            else:
                step[words[index][2:]] = words[index + 1].split()
            index += 2
        steps.append(step)
    return steps


def replay(steps, order, seconds, threads):
    """Start steps greedily in the given order, as ci_steps.sh does; return the wall time."""
    state = {step["name"]: "waiting" for step in steps}
    by_name = {step["name"]: step for step in steps}
    used = 0
    now = 0
    running = []
    while True:
        for name in order:
            step = by_name[name]
            if state[name] == "waiting" and all(state[other] == "passed" for other in step["needs"] + step["after"]) \
                    and used + step["threads"] <= threads:
                state[name] = "running"
                used += step["threads"]
                heapq.heappush(running, (now + seconds[name], name))
        if not running:
            return now
        now, name = heapq.heappop(running)
        state[name] = "passed"
        used -= by_name[name]["threads"]


def ranked(steps, weight):
    """Order by the longest path of weights from each step to the end of the steps that wait for it."""
    path = {}
    for step in reversed(steps):
        waiting = [path[other["name"]] for other in steps if step["name"] in other["needs"] + other["after"]]
        path[step["name"]] = weight(step) + max(waiting, default=0)
    names = [step["name"] for step in steps]
    return sorted(names, key=lambda name: (-path[name], names.index(name)))


def read_seconds(log, steps):
    """Seconds of each passed step in a run's output; steps that the run did not have take 1 s."""
    seconds = {}
    with open(log) as handle:
        for line in handle:
            match = PASSED.match(line)
            if match:
                seconds[match.group(1)] = int(match.group(2))
    missing = [step["name"] for step in steps if step["name"] not in seconds]
    if len(missing) == len(steps):
        print(f"ci_replay: FAIL: no passed step in {log}")
        return None, missing
    for name in missing:
        seconds[name] = 1
    return seconds, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="what .ci/run printed, one file per run")
    parser.add_argument("--steps", default="scripts/ci_steps.sh")
    parser.add_argument("--threads", type=int, default=14)
    parser.add_argument("--rank-from", help="rank by the step times of this run's output, not each run's own")
    args = parser.parse_args()

    steps = read_steps(args.steps)
    if not steps:
        print(f"ci_replay: FAIL: no step in {args.steps}")
        return 1
    rank_seconds = None
    if args.rank_from:
        rank_seconds, _ = read_seconds(args.rank_from, steps)
        if rank_seconds is None:
            return 1
    for log in args.logs:
        seconds, missing = read_seconds(log, steps)
        if seconds is None:
            return 1
        by_count = ranked(steps, lambda step: 1)
        by_seconds = ranked(steps, lambda step: (rank_seconds or seconds)[step["name"]])
        work = sum(seconds[step["name"]] * step["threads"] for step in steps)
        print(f"ci_replay: {log}: ranked by waiting steps {replay(steps, by_count, seconds, args.threads)} s, "
              f"by seconds {replay(steps, by_seconds, seconds, args.threads)} s, "
              f"work {work} thread-s ({work / args.threads:.0f} s on {args.threads} threads); "
              f"{len(missing)} steps not in the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
