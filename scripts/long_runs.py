#!/usr/bin/env python3
# ============================================================================
# long_runs.py
# Full-length Verilator runs with their bars
# ============================================================================

import argparse
import concurrent.futures
import fcntl
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_tests import Manifest, load_known, tail, verdict  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "long"

ENGINE_MHZ = 90.0
COMMIT = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                        text=True).stdout.strip() or "unknown"
SLOT_NS = 8.0
MIX_BAR = 0.9 * 19.2           # M bursts/s, Specification section 3
ROUND_TRIP_BOUND_NS = 1700.0   # Issue Path, section 2.5
LOG_WRITE_RATE = 1.25          # M records/s, Specification section 3
HIST_MIN_UIS = 1000000         # UIs in every bin, about 7,800 carries of a DQ low part
HIST_RECEIVE_PCT = 95.0        # receive link use of the read run


# ----------------------------------------------------------------------------
# Testbenches, each built once
# ----------------------------------------------------------------------------
# The traffic runs use the sources of the top-level tests, the log run those
# of its short version in make test, at the full log size.
BENCHES = {
    "traffic": {"manifest": "tests/top/mix_rate.f", "top": "long_traffic",
                "extra": ["tb/long_traffic.sv"], "drop_flags": []},
    "log_fill": {"manifest": "tests/unit/log_fill.f", "top": "tb_log_fill",
                 "extra": [], "drop_flags": ["-GINDEX_BITS"]},
}

# Run lengths; --short gives quick versions with the same checks. Each run
# needs under an hour of one core. The time-outs are wall time, twice that,
# because the machine is shared.
RUNS = {
    "long/mix_traffic": {
        "bench": "traffic", "timeout": 7200,
        "full": {"plusargs": ["+test=idle", "+threads_first", "+long=mix", "+rows=32",
                              "+limit_us=20000"], "span_us": 1000.0},
        "short": {"plusargs": ["+test=idle", "+threads_first", "+long=mix", "+rows=2",
                               "+limit_us=3000"], "span_us": 0.0},
    },
    "long/ppm_slow": {
        "bench": "traffic", "timeout": 7200,
        "full": {"plusargs": ["+test=idle", "+threads_first", "+long=ppm", "+reads=100000",
                              "+limit_us=30000"], "reads": 100000},
        "short": {"plusargs": ["+test=idle", "+threads_first", "+long=ppm", "+reads=4096",
                               "+limit_us=3000"], "reads": 4096},
    },
    "long/hist_read": {
        "bench": "traffic", "timeout": 7200,
        "full": {"plusargs": ["+test=idle", "+threads_first", "+long=hist_read", "+rounds=125",
                              "+limit_us=20000"], "min_uis": HIST_MIN_UIS, "mix": False},
        "short": {"plusargs": ["+test=idle", "+threads_first", "+long=hist_read", "+rounds=4",
                               "+limit_us=3000"], "min_uis": 16 * 2048, "mix": False},
    },
    "long/hist_mix": {
        "bench": "traffic", "timeout": 7200,
        "full": {"plusargs": ["+test=idle", "+threads_first", "+long=hist_mix", "+rows=248",
                              "+limit_us=40000"], "min_uis": HIST_MIN_UIS, "mix": True},
        "short": {"plusargs": ["+test=idle", "+threads_first", "+long=hist_mix", "+rows=2",
                               "+limit_us=3000"], "min_uis": 16 * 512, "mix": True},
    },
    "long/log_fill": {
        "bench": "log_fill", "timeout": 7200,
        "full": {"plusargs": ["+full_hold_us=10000", "+chunk=1024", "+limit_ms=8000"],
                 "capacity": 1 << 20, "flags": [], "wrap": True},
        "short": {"plusargs": ["+full_hold_us=200", "+limit_ms=100"],
                  "capacity": 1 << 12, "flags": ["-GINDEX_BITS=12"]},
    },
}


def run(cmd, log, timeout):
    """Returns the exit code (-1 after the time-out), wall and CPU seconds."""
    start = time.time()
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(cmd) + "\n")
        handle.flush()
        proc = subprocess.Popen(cmd, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        expired = threading.Event()

        def stop():
            expired.set()
            proc.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        _, status, usage = os.wait4(proc.pid, 0)
        timer.cancel()
        proc.returncode = os.waitstatus_to_exitcode(status)
        code = proc.returncode
        if expired.is_set():
            handle.write(f"time-out after {timeout} s\n")
            code = -1
    return code, time.time() - start, usage.ru_utime + usage.ru_stime


def build(name, flags):
    bench = BENCHES[name]
    manifest = Manifest(ROOT / bench["manifest"])
    files = manifest.files + bench["extra"]
    keep = [f for f in manifest.flags if not any(f.startswith(d) for d in bench["drop_flags"])]
    options = keep + flags
    digest = hashlib.sha1()
    for part in [bench["top"]] + options + manifest.defines:
        digest.update(part.encode() + b"\0")
    for path in files:
        digest.update(path.encode() + b"\0")
        digest.update((ROOT / path).read_bytes())
    folder = ROOT / "build" / "long" / "obj" / f"{name}-{digest.hexdigest()[:12]}"
    log = folder / "compile.txt"
    folder.mkdir(parents=True, exist_ok=True)
    # One build per folder, also across invocations
    with open(folder / ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if (folder / ".built").exists():
            return folder / "sim", None
        return compile_bench(name, folder, log, manifest, bench, options, files)


def compile_bench(name, folder, log, manifest, bench, options, files):
    log.write_text("")
    # C++ at -O2 on one thread; -CFLAGS follows Verilator's own -Os
    cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", bench["top"], "--Mdir", str(folder), "-o", "sim", "-j", "3",
           "--threads", "1", "-CFLAGS", "-O2", "--x-assign", "unique", "--x-initial", "unique",
           "-Isim/ecp5", "-Irtl"]
    cmd += [f"+define+{d}" for d in manifest.defines] + options + files
    code, seconds, _ = run(cmd, log, 7200)
    if code != 0:
        return None, f"build of {name} failed, exit {code}\n" + tail(log)
    (folder / ".built").write_text(f"{seconds:.0f} s\n")
    return folder / "sim", None


# ----------------------------------------------------------------------------
# Figures and bars
# ----------------------------------------------------------------------------
def results(text):
    return [line.split()[1:] for line in text.splitlines() if line.startswith("RESULT ")]


def channel_fields(rows, key):
    """Name-value pairs of the RESULT channel lines holding key, by channel."""
    found = {}
    for row in rows:
        if len(row) > 2 and row[0] == "channel" and key in row:
            fields = {row[i]: row[i + 1] for i in range(2, len(row) - 1, 2)}
            found.setdefault(int(row[1]), {}).update(fields)
    return found


def scalar(rows, key):
    for row in rows:
        if row and row[0] == key:
            return float(row[1])
    raise KeyError(key)


def bars_mix(rows, length):
    misses, figures = [], []
    use = channel_fields(rows, "rate_m")
    if sorted(use) != [0, 1]:
        raise KeyError("rate_m of both channels")
    for channel in (0, 1):
        figure = use[channel]
        rate, span = float(figure["rate_m"]), float(figure["span_us"])
        reads, writes = int(figure["reads"]), int(figure["writes"])
        figures.append(f"channel {channel}: {rate:.3f} M bursts/s over {span:.1f} us, "
                       f"{reads} reads, {writes} writes, transmit {figure['transmit_pct']} %, "
                       f"receive {figure['receive_pct']} %, {figure['refreshes']} refreshes")
        if rate < MIX_BAR:
            misses.append(f"channel {channel} rate {rate:.3f} M below {MIX_BAR:.2f} M")
        if span < length["span_us"]:
            misses.append(f"channel {channel} traffic {span:.1f} us, shorter than {length['span_us']:.0f} us")
        if reads != writes or reads == 0:
            misses.append(f"channel {channel} reads {reads} and writes {writes} not 1:1")
        if int(figure["refreshes"]) == 0:
            misses.append(f"channel {channel} placed no refresh")
    return misses, figures


def bars_ppm(rows, length):
    misses, figures = [], []
    trips = channel_fields(rows, "round_trip_start_ns")
    use = channel_fields(rows, "rate_m")
    if sorted(trips) != [0, 1] or sorted(use) != [0, 1]:
        raise KeyError("round trips and rates of both channels")
    for channel in (0, 1):
        start = float(trips[channel]["round_trip_start_ns"])
        end = float(trips[channel]["round_trip_end_ns"])
        peak = float(trips[channel]["round_trip_max_ns"])
        reads = int(use[channel]["reads"])
        figures.append(f"channel {channel}: {reads} reads at {use[channel]['rate_m']} M/s, receive "
                       f"{use[channel]['receive_pct']} %, round trip {start:.1f} ns at the start, "
                       f"{end:.1f} ns at the end, {peak:.1f} ns at most")
        if reads < length["reads"]:
            misses.append(f"channel {channel} {reads} reads, fewer than {length['reads']}")
        if end > start + SLOT_NS:
            misses.append(f"channel {channel} round trip grew from {start:.1f} to {end:.1f} ns")
        if max(end, peak) >= ROUND_TRIP_BOUND_NS:
            misses.append(f"channel {channel} round trip {peak:.1f} ns not below {ROUND_TRIP_BOUND_NS:.0f} ns")
    for row in rows:
        if len(row) > 2 and row[0] == "channel" and row[2].startswith("round_trip_max_per"):
            figures.append(f"channel {row[1]} maximum per 10,000 reads, ns: " + " ".join(row[3:]))
    return misses, figures


def bars_log(rows, length):
    misses, figures = [], []
    counts = channel_fields(rows, "failures")
    if sorted(counts) != [0, 1]:
        raise KeyError("record counts of both channels")
    capacity, peak = int(scalar(rows, "capacity")), int(scalar(rows, "peak_count"))
    rate, drain = scalar(rows, "write_rate_m"), scalar(rows, "drain_mbyte_s")
    figures.append(f"capacity {capacity}, LOG_COUNT peak {peak}, full after "
                   f"{scalar(rows, 'full_at_ms'):.3f} ms, first refusal after "
                   f"{scalar(rows, 'first_refusal_ms'):.3f} ms, writes {rate:.4f} M records/s, "
                   f"host drain {drain:.2f} MB/s")
    wraps = [row for row in rows if row[0] == "wrap_readings"]
    if not wraps:
        raise KeyError("wrap_readings")
    wrap_readings, wrap_full = int(wraps[0][1]), int(wraps[0][3])
    figures.append(f"LOG_COUNT read {wrap_readings} times across the index wrap, {wrap_full} of them full")
    if length.get("wrap") and (wrap_readings == 0 or wrap_full == 0):
        misses.append("LOG_COUNT not read full across the index wrap")
    above, largest = int(scalar(rows, "count_above_capacity")), 0
    for row in rows:
        if row[0] == "count_above_capacity":
            largest = int(row[3])
    if capacity != length["capacity"] or peak != capacity:
        misses.append(f"log of {capacity} records reached {peak}, {length['capacity']} expected")
    if above:
        misses.append(f"LOG_COUNT above capacity in {above} readings, largest {largest}")
    if rate < LOG_WRITE_RATE * 0.999:
        misses.append(f"write rate {rate:.4f} M records/s below {LOG_WRITE_RATE} M")
    refused_total = 0
    for channel in (0, 1):
        value = {k: int(v) for k, v in counts[channel].items()}
        refused_total += value["refused"]
        figures.append(f"channel {channel}: {value['failures']} failing bursts, {value['logged']} logged, "
                       f"{value['refused']} refused, {value['lost']} lost, {value['dropped']} dropped")
        accounted = value["logged"] + value["refused"] + value["lost"] + value["dropped"]
        if accounted != value["failures"]:
            misses.append(f"channel {channel} logged plus dropped {accounted}, failing bursts {value['failures']}")
        if value["taken"] != value["logged"]:
            misses.append(f"channel {channel} TAKEN {value['taken']}, host holds {value['logged']}")
    if refused_total == 0:
        misses.append("no record refused")
    return misses, figures


def bars_hist(rows, length):
    misses, figures = [], []
    counts = channel_fields(rows, "hist_reads")
    use = channel_fields(rows, "rate_m")
    if sorted(counts) != [0, 1] or sorted(use) != [0, 1]:
        raise KeyError("histogram counts and rates of both channels")
    for channel in (0, 1):
        count, link = counts[channel], use[channel]
        reads, writes = int(count["hist_reads"]), int(count["hist_writes"])
        smallest = int(count["smallest_bin"])
        receive = float(link["receive_pct"])
        figures.append(f"channel {channel}: {reads} read and {writes} write-EDC frames failing, "
                       f"DQ and DBI bins {count['dq_uis']} UIs, EDC bins {count['edc_uis']} UIs, "
                       f"smallest bin {smallest}, {link['rate_m']} M bursts/s, "
                       f"receive {link['receive_pct']} %, transmit {link['transmit_pct']} %")
        if smallest < length["min_uis"]:
            misses.append(f"channel {channel} smallest bin {smallest} UIs, fewer than {length['min_uis']}")
        if length["mix"] and (reads != writes or reads == 0):
            misses.append(f"channel {channel} reads {reads} and writes {writes} not 1:1")
        if not length["mix"] and (writes != 0 or reads == 0):
            misses.append(f"channel {channel} {reads} reads and {writes} writes in the read run")
        if not length["mix"] and receive < HIST_RECEIVE_PCT:
            misses.append(f"channel {channel} receive link {receive:.1f} % below {HIST_RECEIVE_PCT:.0f} %")
    return misses, figures


BARS = {"long/mix_traffic": bars_mix, "long/ppm_slow": bars_ppm, "long/log_fill": bars_log,
        "long/hist_read": bars_hist, "long/hist_mix": bars_hist}


def judge(name, length, binary, timeout):
    log = OUT / (name.split("/")[1] + ".log")
    log.write_text("")
    code, seconds, cpu = run([str(binary), "+verilator+rand+reset+2"] + length["plusargs"], log, timeout)
    passed, why = verdict(code, log)
    text = log.read_text(errors="replace")
    rows = results(text)
    lines = [f"run      {name}", f"commit   {COMMIT}",
             f"command  {binary.relative_to(ROOT)} " + " ".join(length["plusargs"]),
             f"time     {seconds:.0f} s wall, {cpu:.0f} s CPU"]
    misses = [] if passed else [why.splitlines()[0] if why else "testbench checks failed"]
    if code == -1:
        misses[0] = f"time-out after {timeout} s"

    try:
        device_us = scalar(rows, "device_us") if name != "long/log_fill" else scalar(rows, "device_ms") * 1000.0
        lines.append(f"device   {device_us:.1f} us, {device_us * ENGINE_MHZ / cpu:.0f} clk_eng cycles a CPU second")
        bar_misses, figures = BARS[name](rows, length)
        misses += bar_misses
        lines += ["figure   " + f for f in figures]
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        misses.append(f"no figure: {error}")
    lines += ["miss     " + m for m in misses]
    lines.append("verdict  " + ("PASS" if not misses else "FAIL"))
    (OUT / (name.split("/")[1] + ".txt")).write_text("\n".join(lines) + "\n")
    return not misses, "; ".join(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="regular expression on run names")
    parser.add_argument("--short", action="store_true", help="short runs with the same checks")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, help="seconds for each run instead of its own")
    parser.add_argument("--out", help="folder for results instead of build/long")
    parser.add_argument("--extra", nargs="*", default=[],
                        help="plusargs placed ahead of each run's own, which they override")
    args = parser.parse_args()

    # Short runs report beside the full ones, not over them
    global OUT
    size = "short" if args.short else "full"
    if args.out:
        OUT = Path(args.out).resolve()
    elif args.short:
        OUT = OUT / "short"
    OUT.mkdir(parents=True, exist_ok=True)
    chosen = [n for n in RUNS if not args.only or re.search(args.only, n)]
    results_seen = []
    if shutil.which("verilator") is None:
        results_seen.append(("tools", False, "verilator not found"))
    if not chosen:
        results_seen.append(("collect", False, "no run matches"))

    binaries = {}
    if not results_seen:
        wanted = {(RUNS[n]["bench"], tuple(RUNS[n][size].get("flags", []))) for n in chosen}
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(wanted)) as pool:
            builds = {key: pool.submit(build, key[0], list(key[1])) for key in wanted}
        binaries = {key: future.result() for key, future in builds.items()}

    def one(name):
        length = dict(RUNS[name][size])
        length["plusargs"] = args.extra + length["plusargs"]
        binary, error = binaries[(RUNS[name]["bench"], tuple(length.get("flags", [])))]
        if binary is None:
            return False, error
        return judge(name, length, binary, args.timeout or RUNS[name]["timeout"])

    if not results_seen:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(one, name): name for name in chosen}
            for future in concurrent.futures.as_completed(futures):
                name = futures[future]
                try:
                    ok, why = future.result()
                except Exception as error:  # a crashed run fails
                    ok, why = False, f"runner error: {error}"
                print(("PASS " if ok else "FAIL ") + name + ("" if ok else f": {why}"), flush=True)
                results_seen.append((name, ok, why))

    known = load_known()
    listed = sorted(n for n, ok, _ in results_seen
                    if not ok and any(re.fullmatch(p, n) for p, _ in known))
    passed = sum(1 for _, ok, _ in results_seen if ok)
    failed = len(results_seen) - passed
    summary = [("PASS " if ok else "FAIL ") + n for n, ok, _ in sorted(results_seen)]
    if listed:
        summary.append("known misses (tests/known_issues.tsv): " + ", ".join(listed))
    summary.append(f"{passed} passed, {failed} failed")
    (OUT / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[-2:] if listed else summary[-1:]))

    # As in run_tests.py, a listed miss counts as failed without failing the run
    unlisted = [n for n, ok, _ in results_seen if not ok and n not in listed]
    if unlisted:
        print("failures not in the known-issues list: " + ", ".join(sorted(unlisted)))
    return 0 if not unlisted else 1


if __name__ == "__main__":
    sys.exit(main())
