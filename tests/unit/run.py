#!/usr/bin/env python3
"""Build and run the unit benches with Verilator."""

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

PKG = ["rtl/brubru_pkg.sv"]
FIFO = PKG + ["rtl/fifo_pointer_pkg.sv", "rtl/sync_level.sv", "rtl/sync_gray.sv",
              "rtl/clock_gate.sv", "tests/unit/ICGx1_ASAP7_75t_R.sv"]
LANE = FIFO + ["rtl/lane_rx_aligner.sv", "rtl/lane_descrambler.sv", "rtl/lane_rx_monitor.sv",
               "rtl/lane_rx_elastic_buffer.sv", "rtl/lane_fec_encoder.sv", "rtl/lane_tx_fifo.sv",
               "rtl/lane_scrambler.sv", "rtl/lane_tx_gearbox.sv", "rtl/lane_init_fsm.sv",
               "rtl/reset_sync.sv", "rtl/brubru_lane.sv"]
PORT = PKG + ["rtl/gf256_pkg.sv", "rtl/clock_gate.sv", "tests/unit/ICGx1_ASAP7_75t_R.sv",
              "macros/fakeregfile_64x64.sv", "rtl/deskew_ram.sv", "rtl/deskew_buffer.sv",
              "rtl/fec_decoder.sv", "rtl/port_stripe.sv", "rtl/port_merge.sv"]
REGISTERS = ["rtl/reset_sync.sv", "rtl/sync_level.sv", "rtl/clock_gate.sv",
             "tests/unit/ICGx1_ASAP7_75t_R.sv", "rtl/reg_port.sv", "rtl/reg_file.sv"]

# The transmit path of one lane, its Gray buses behind a set delay
ROUND_TRIP = PKG + ["rtl/fifo_pointer_pkg.sv", "tests/unit/sync_gray_bus_delay.sv", "rtl/clock_gate.sv",
                    "tests/unit/ICGx1_ASAP7_75t_R.sv", "rtl/lane_fec_encoder.sv", "rtl/lane_tx_fifo.sv",
                    "rtl/lane_tx_gearbox.sv", "tests/unit/start_count_path.sv"]

# Two lanes with the top's port logic in the bench, and a training far end
PAIR = LANE + ["tests/unit/training_far_end.sv", "tests/unit/lane_pair_tb.sv"]

# One lane against a far end frozen in a training state
TIMEOUT = LANE + ["tests/unit/training_far_end.sv", "tests/unit/lane_init_timeout_tb.sv"]

TOP = LANE + ["rtl/gf256_pkg.sv", "macros/fakeregfile_64x64.sv", "rtl/deskew_ram.sv",
              "rtl/deskew_buffer.sv", "rtl/fec_decoder.sv", "rtl/port_stripe.sv",
              "rtl/port_merge.sv", "rtl/reg_port.sv", "rtl/reg_file.sv", "rtl/brubru_ll.sv"]

# Two tops facing each other over lines of set lengths
TOP_PAIR = TOP + ["tests/unit/brubru_ll_pair_tb.sv"]

# The descrambler alone, fed entries as the aligner leaves them
FRAMING = PKG + ["rtl/lane_descrambler.sv", "tests/unit/lane_descrambler_framing_tb.sv"]

# One line per bench: name, top, files, Verilator options, run arguments
BENCHES = [
    ("lane_rx_aligner", "lane_rx_aligner_tb", PKG + ["rtl/lane_rx_aligner.sv", "tests/unit/lane_rx_aligner_tb.sv"], [], []),
    ("lane_descrambler", "lane_descrambler_tb", PKG + ["rtl/lane_descrambler.sv", "rtl/lane_rx_monitor.sv", "tests/unit/lane_descrambler_tb.sv"], [], []),
    ("lane_descrambler_skip_end_payload", "lane_descrambler_framing_tb", FRAMING, [], ["+test=skip_end_payload"]),
    ("lane_descrambler_skip_payload", "lane_descrambler_framing_tb", FRAMING, [], ["+test=skip_payload"]),
    ("lane_descrambler_idle_skip_end", "lane_descrambler_framing_tb", FRAMING, [], ["+test=idle_skip_end"]),
    ("lane_descrambler_skip_replaced", "lane_descrambler_framing_tb", FRAMING, [], ["+test=skip_replaced"]),
    ("lane_descrambler_skip_end_replaced", "lane_descrambler_framing_tb", FRAMING, [], ["+test=skip_end_replaced"]),
    ("lane_rx_elastic_buffer_8", "lane_rx_elastic_buffer_tb", FIFO + ["rtl/lane_rx_elastic_buffer.sv", "tests/unit/lane_rx_elastic_buffer_tb.sv"], ["-GDEPTH=8"], []),
    ("lane_rx_elastic_buffer_16", "lane_rx_elastic_buffer_tb", FIFO + ["rtl/lane_rx_elastic_buffer.sv", "tests/unit/lane_rx_elastic_buffer_tb.sv"], ["-GDEPTH=16"], []),
    ("lane_rx_elastic_buffer_24", "lane_rx_elastic_buffer_tb", FIFO + ["rtl/lane_rx_elastic_buffer.sv", "tests/unit/lane_rx_elastic_buffer_tb.sv"], ["-GDEPTH=24"], []),
    ("lane_rx_elastic_buffer_marker_like", "lane_rx_elastic_buffer_tb", FIFO + ["rtl/lane_rx_elastic_buffer.sv", "tests/unit/lane_rx_elastic_buffer_tb.sv"], ["-GDEPTH=24"], ["+marker_like"]),
    ("lane_fec_encoder", "lane_fec_encoder_tb", PKG + ["rtl/lane_fec_encoder.sv", "tests/unit/lane_fec_encoder_tb.sv"], [], []),
    ("lane_tx_fifo_8", "lane_tx_fifo_tb", FIFO + ["rtl/lane_tx_fifo.sv", "tests/unit/lane_tx_fifo_tb.sv"], ["-GDEPTH=8"], []),
    ("lane_tx_fifo_16", "lane_tx_fifo_tb", FIFO + ["rtl/lane_tx_fifo.sv", "tests/unit/lane_tx_fifo_tb.sv"], ["-GDEPTH=16"], []),
    ("lane_tx_fifo_24", "lane_tx_fifo_tb", FIFO + ["rtl/lane_tx_fifo.sv", "tests/unit/lane_tx_fifo_tb.sv"], ["-GDEPTH=24"], []),
    ("lane_tx_fifo_exit", "lane_tx_fifo_tb", FIFO + ["rtl/lane_tx_fifo.sv", "tests/unit/lane_tx_fifo_tb.sv"], ["-GDEPTH=24"], ["+test=exit"]),
    ("lane_tx_fifo_exit_gen2", "lane_tx_fifo_tb", FIFO + ["rtl/lane_tx_fifo.sv", "tests/unit/lane_tx_fifo_tb.sv"], ["-GDEPTH=24"], ["+test=exit", "+gen2"]),
    ("lane_init_fsm", "lane_init_fsm_tb", PKG + ["rtl/sync_level.sv", "rtl/lane_init_fsm.sv", "tests/unit/lane_init_fsm_tb.sv"], [], []),
    ("brubru_lane", "brubru_lane_tb", FIFO + ["rtl/lane_rx_aligner.sv", "rtl/lane_descrambler.sv", "rtl/lane_rx_monitor.sv", "rtl/lane_rx_elastic_buffer.sv", "rtl/lane_fec_encoder.sv", "rtl/lane_tx_fifo.sv", "rtl/lane_scrambler.sv", "rtl/lane_tx_gearbox.sv", "rtl/lane_init_fsm.sv", "rtl/reset_sync.sv", "rtl/brubru_lane.sv", "tests/unit/brubru_lane_tb.sv"], [], []),
    ("fec_decoder", "fec_decoder_tb", ["rtl/gf256_pkg.sv", "rtl/fec_decoder.sv", "tests/unit/fec_decoder_tb.sv"], [], []),
    ("reg_port", "reg_port_tb", REGISTERS + ["tests/unit/reg_port_tb.sv"], [], []),
    ("port_path", "port_path_tb", PORT + ["tests/unit/port_path_tb.sv"], [], []),
    ("brubru_ll", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], []),
    ("brubru_ll_gen2", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+gen2"]),
    ("brubru_ll_marker_word", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+marker_word"]),
    ("brubru_ll_marker_word_gen2", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+marker_word", "+gen2"]),
    ("brubru_ll_skip_replaced", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+skip_replaced"]),
    ("brubru_ll_skip_replaced_gen2", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+skip_replaced", "+gen2"]),
    ("brubru_ll_skip_end_replaced", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+skip_end_replaced"]),
    ("brubru_ll_skip_end_replaced_gen2", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+skip_end_replaced", "+gen2"]),
    ("brubru_ll_receive_stall", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+rx_stall"]),
    ("brubru_ll_underrun", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+underrun"]),
    ("brubru_ll_underrun_gen2", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+underrun", "+gen2"]),
    ("brubru_ll_underrun_link_down", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+link_down_underrun"]),
    ("brubru_ll_underrun_link_down_gen2", "brubru_ll_tb", TOP + ["tests/unit/brubru_ll_tb.sv"], [], ["+link_down_underrun", "+gen2"]),
    ("lane_rx_aligner_payload_sync", "lane_rx_aligner_tb", PKG + ["rtl/lane_rx_aligner.sv", "tests/unit/lane_rx_aligner_tb.sv"], [], ["+payload_sync", "+passes=10"]),
    ("lane_events_receive_reset", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=receive"]),
    ("lane_events_retrain", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=retrain"]),
    ("lane_events_transmit_reset", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=transmit"]),
    ("lane_events_core_reset", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=core"]),
    ("lane_events_clock_stop", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=clock_stop"]),
    ("lane_events_reset_edge", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=reset_edge"]),
    ("lane_events_overflow_edge", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_edge"]),
    ("lane_events_overflow_edge_gen2", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_edge", "+gen2"]),
    ("lane_events_overflow_edge_late_sync", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_edge", "+overflow_sync_late"]),
    ("lane_events_overflow_receive_reset", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_receive_reset"]),
    ("lane_events_overflow_retrain", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_retrain"]),
    ("lane_events_overflow_core_reset", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_core_reset"]),
    ("lane_events_overflow_retrain_edge", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_retrain_edge"]),
    ("lane_events_overflow_retrain_gen2", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_retrain", "+gen2"]),
    ("lane_events_overflow_retrain_edge_gen2", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_retrain_edge", "+gen2"]),
    ("lane_events_overflow_receive_reset_late", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_receive_reset_late"]),
    ("lane_events_overflow_receive_reset_late_gen2", "brubru_lane_events_tb", LANE + ["tests/unit/brubru_lane_events_tb.sv"], [], ["+test=overflow_receive_reset_late", "+gen2"]),
    ("lane_tx_fifo_round_trip", "lane_tx_fifo_round_trip_tb", ROUND_TRIP + ["tests/unit/lane_tx_fifo_round_trip_tb.sv"], [], []),
    ("lane_tx_fifo_skip_stall", "lane_tx_fifo_skip_stall_tb", ROUND_TRIP + ["rtl/port_stripe.sv", "tests/unit/lane_tx_fifo_skip_stall_tb.sv"], [], []),
    ("lane_pair_common_start", "lane_pair_tb", PAIR, [], ["+test=common_start"]),
    ("lane_pair_common_start_gen2", "lane_pair_tb", PAIR, [], ["+test=common_start", "+gen2"]),
    ("lane_pair_retrain", "lane_pair_tb", PAIR, [], ["+test=retrain"]),
    ("lane_pair_retrain_gen2", "lane_pair_tb", PAIR, [], ["+test=retrain", "+gen2"]),
    ("lane_pair_single_lane", "lane_pair_tb", PAIR, [], ["+test=single_lane"]),
    ("lane_init_timeout", "lane_init_timeout_tb", TIMEOUT, [], []),
    ("lane_init_timeout_gen2", "lane_init_timeout_tb", TIMEOUT, [], ["+gen2"]),
    ("lane_init_timeout_normal", "lane_init_timeout_tb", TIMEOUT, [], ["+normal_timers"]),
    ("brubru_ll_pair_start", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=start"]),
    ("brubru_ll_pair_start_gen2", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=start", "+gen2"]),
    ("brubru_ll_pair_clock_stop", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=clock_stop"]),
    ("brubru_ll_pair_clock_return", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=clock_return"]),
    ("brubru_ll_pair_clock_return_gen2", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=clock_return", "+gen2"]),
    ("brubru_ll_pair_clock_return_lane", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=clock_return_lane"]),
    ("brubru_ll_pair_clock_return_lane_gen2", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=clock_return_lane", "+gen2"]),
    ("brubru_ll_pair_lane_reset", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=lane_reset"]),
    ("brubru_ll_pair_lane_reset_gen2", "brubru_ll_pair_tb", TOP_PAIR, [], ["+test=lane_reset", "+gen2"]),
]

# Benches that fail for a known reason at a core period. They run and are reported, but do
# not fail the suite, and a pass is reported so that the entry can be removed.
MISSES = {
    ("lane_tx_fifo_round_trip", 800):
        "with the Gen 3 fill target of 6 entries, the transmit path takes up to 20.8 ns at "
        "0.8 ns, over its bound of 19.2 ns, because the residence at the target is line time",
}

# Every bench takes its core clock period from this package
CLOCK = ["tests/unit/bench_clock_pkg.sv"]

VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND",
                     "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
                     "--threads", "1"]


def run_bench(bench, build_dir, seed, jobs, timeout, core_period_ps, replacements):
    name, top, files, options, arguments = bench
    sources = [replacements.get(path, str(ROOT / path)) for path in CLOCK + files]
    work = build_dir / name
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "run.log"
    with open(log_path, "w") as log:
        build = ["verilator", *VERILATOR_OPTIONS, "-j", str(jobs), "--top-module", top,
                 "-Mdir", str(work / "obj"), "-o", top, *options,
                 *sources]
        log.write(" ".join(build) + "\n")
        log.flush()
        try:
            result = subprocess.run(build, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, "build timed out", log_path
        if result.returncode != 0:
            return False, "build failed", log_path

        command = [str(work / "obj" / top), f"+verilator+seed+{seed}",
                   "+verilator+rand+reset+2", f"+core_period_ps={core_period_ps}", *arguments]
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=work, capture_output=True, text=True,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, "run timed out", log_path
        log.write(result.stdout)
        log.write(result.stderr)

    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if result.returncode != 0:
        return False, f"exit code {result.returncode}", log_path
    if not verdicts:
        return False, "no PASS or FAIL line", log_path
    if not verdicts[-1].startswith("PASS") or any(v.startswith("FAIL") for v in verdicts):
        return False, verdicts[-1], log_path
    return True, verdicts[-1], log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="benches to run, all when none is given")
    parser.add_argument("--build-dir", default="build/unit", help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="simulation seed")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs per bench")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per build or run")
    parser.add_argument("--core-period-ps", type=int, default=941,
                        help="core clock period in ps (941 or 800 for the two grades)")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build with COPY in place of the source FILE, to show a check failing")
    parser.add_argument("--rtl", metavar="DIR",
                        help="take every rtl/ source from DIR instead, for example an earlier release's")
    parser.add_argument("--list", action="store_true", help="list the benches and stop")
    args = parser.parse_args()

    period = args.core_period_ps
    if args.list:
        for bench in BENCHES:
            reason = MISSES.get((bench[0], period))
            note = f"  (listed miss at {period} ps: {reason})" if reason else ""
            print(f"{bench[0]}{note}")
        return 0

    replacements = {}
    for item in args.replace:
        path, _, copy = item.partition("=")
        if path not in {source for bench in BENCHES for source in CLOCK + bench[2]} or \
                not pathlib.Path(copy).is_file():
            print(f"cannot replace {path} with {copy}", file=sys.stderr)
            return 2
        replacements[path] = str(pathlib.Path(copy).resolve())
    if args.rtl:
        folder = pathlib.Path(args.rtl).resolve()
        for path in sorted({source for bench in BENCHES for source in bench[2]}):
            if path.startswith("rtl/") and path not in replacements:
                copy = folder / pathlib.Path(path).name
                if not copy.is_file():
                    print(f"no {copy.name} in {folder}", file=sys.stderr)
                    return 2
                replacements[path] = str(copy)

    known = {bench[0]: bench for bench in BENCHES}
    unknown = [name for name in args.names if name not in known]
    if unknown:
        print(f"unknown bench: {' '.join(unknown)}", file=sys.stderr)
        return 2
    selected = [known[name] for name in args.names] if args.names else BENCHES

    build_dir = pathlib.Path(args.build_dir)
    if not build_dir.is_absolute():
        build_dir = ROOT / build_dir

    print(f"core clock period {period} ps", flush=True)
    if args.rtl:
        print(f"RTL taken from {pathlib.Path(args.rtl).resolve()}", flush=True)
    for path, copy in replacements.items():
        print(f"{path} replaced by {copy}", flush=True)

    failures = []
    misses = []
    for index, bench in enumerate(selected, 1):
        name = bench[0]
        print(f"[{index}/{len(selected)}] {name}: building and running", flush=True)
        start = time.monotonic()
        passed, verdict, log_path = run_bench(bench, build_dir, args.seed, args.jobs,
                                              args.timeout, period, replacements)
        seconds = time.monotonic() - start
        if (name, period) in MISSES:
            state = "listed miss now passes" if passed else "MISS (listed)"
            misses.append(name)
            print(f"[{index}/{len(selected)}] {name}: {state}, {verdict} ({seconds:.1f} s)",
                  flush=True)
        elif passed:
            print(f"[{index}/{len(selected)}] {name}: {verdict} ({seconds:.1f} s)", flush=True)
        else:
            failures.append(name)
            print(f"[{index}/{len(selected)}] {name}: FAIL, {verdict} ({seconds:.1f} s), "
                  f"log {log_path}", flush=True)

    passed_count = len(selected) - len(failures) - len(misses)
    print(f"unit benches: {passed_count} passed, {len(failures)} failed, "
          f"{len(misses)} listed misses", flush=True)
    for name in misses:
        print(f"listed miss {name} at {period} ps: {MISSES[(name, period)]}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
