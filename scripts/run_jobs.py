#!/usr/bin/env python3
"""Run long jobs side by side on a fixed set of cores.

Each job names the cores it needs and starts, in the order given, once that many cores are free and every job
that it waits for has ended. A job runs pinned to its own cores with taskset. The memory of each job's process
tree and of the whole machine is sampled while the jobs run, and a table of start, end, wall time and peak
memory is written when the last job ends. The exit status is 1 if any job failed.

    run_jobs.py --cpus 0-14 --table build/signoff/jobs.txt \
        --job 'NAME CORES [after=NAME,NAME] COMMAND...' ...

A job's command may use {cores} for its number of cores and {cpus} for their list.
"""
import argparse
import os
import shlex
import subprocess
import sys
import time


def parse_cpus(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            cpus.extend(range(int(first), int(last) + 1))
        else:
            cpus.append(int(part))
    return cpus


def parse_job(text):
    words = shlex.split(text)
    if len(words) < 3:
        raise SystemExit(f"run_jobs: job '{text}' needs a name, a core count and a command")
    job = {"name": words[0], "cores": int(words[1]), "after": [], "words": words[2:]}
    if job["words"][0].startswith("after="):
        job["after"] = [name for name in job["words"][0][6:].split(",") if name]
        job["words"] = job["words"][1:]
    return job


def children(pid, table):
    found = [pid]
    for child in table.get(pid, []):
        found.extend(children(child, table))
    return found


def process_table():
    parents = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
            rss[int(entry)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    return parents, rss


def used_memory():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, value = line.split(":")
            values[key] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cpus", required=True)
    parser.add_argument("--job", action="append", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    args = parser.parse_args()

    free = parse_cpus(args.cpus)
    waiting = [parse_job(text) for text in args.job]
    names = [job["name"] for job in waiting]
    for job in waiting:
        if job["cores"] > len(free):
            raise SystemExit(f"run_jobs: {job['name']} needs {job['cores']} cores of {len(free)}")
        for name in job["after"]:
            if name not in names:
                raise SystemExit(f"run_jobs: {job['name']} waits for unknown job {name}")

    running = []
    ended = {}
    machine_peak = 0
    start_all = time.time()
    while waiting or running:
        # start jobs in order, while the first waiting one fits
        while waiting:
            job = waiting[0]
            if job["cores"] > len(free) or any(name not in ended for name in job["after"]):
                break
            waiting.pop(0)
            job["cpus"] = free[:job["cores"]]
            free = free[job["cores"]:]
            cpu_list = ",".join(str(cpu) for cpu in job["cpus"])
            words = [word.replace("{cores}", str(job["cores"])).replace("{cpus}", cpu_list) for word in job["words"]]
            print(f"start {job['name']} on cores {cpu_list}: {' '.join(words)}", flush=True)
            job["start"] = time.time()
            job["peak"] = 0
            job["process"] = subprocess.Popen(["taskset", "-c", cpu_list] + words)
            running.append(job)

        parents, rss = process_table()
        machine_peak = max(machine_peak, used_memory())
        for job in running:
            tree = children(job["process"].pid, parents)
            job["peak"] = max(job["peak"], sum(rss.get(pid, 0) for pid in tree))

        for job in list(running):
            status = job["process"].poll()
            if status is None:
                continue
            job["end"] = time.time()
            job["status"] = status
            running.remove(job)
            free = sorted(free + job["cpus"])
            ended[job["name"]] = job
            verdict = "passed" if status == 0 else f"failed with status {status}"
            print(f"end {job['name']} {verdict} after {(job['end'] - job['start']) / 60:.1f} min", flush=True)
        time.sleep(args.interval)

    with open(args.table, "w") as table:
        table.write("job                         cores  start min  end min  wall min  peak GB  status\n")
        for name in names:
            job = ended[name]
            table.write(f"{name:<27} {job['cores']:>5}  {(job['start'] - start_all) / 60:>9.1f}  "
                        f"{(job['end'] - start_all) / 60:>7.1f}  {(job['end'] - job['start']) / 60:>8.1f}  "
                        f"{job['peak'] / 2**30:>7.1f}  {job['status']}\n")
        table.write(f"all jobs: {(time.time() - start_all) / 60:.1f} min, machine memory in use at most "
                    f"{machine_peak / 2**30:.1f} GB\n")
    sys.stdout.write(open(args.table).read())
    return 1 if any(job["status"] != 0 for job in ended.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
