#!/usr/bin/env python3
"""Cases for the flat timing summary (scripts/qdec_check_flat_timing).

Writes four sessions of results and sorted reports into a folder for each
case, runs the summary on it and compares its exit status with the one
the case expects:

- named: the worst setup and hold slacks name the first path of the
  session's setup.rpt and hold.rpt; passes (0).
- first_group: setup names only an endpoint of the first path group, as
  the summary of release 1.1 did; the summary must refuse it (2).
- other_path: setup names a path that is not the first of setup.rpt; the
  summary must refuse it (2).
- miss: the worst setup slack is negative and named rightly; the summary
  must report a miss (1).
- gates: the clock gates' enable rows are timed and met; passes (0).
- gate_miss: a clock gate's enable misses setup; the summary must report
  a miss (1).
- gate_lost: a session names neither the enables' slack nor their absence;
  the summary must refuse it (2).
"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SUMMARY = ROOT / "scripts" / "qdec_check_flat_timing"

WORST = ("cor_tready", "u_readout.out_first_event[0]$_DFFE_PP_", "D")
NEXT = ("syn_tvalid", "decoder_empty$_SDFF_PP0_", "D")
HOLD = ("u_extractor.row_mask[19]$_DFFE_PP_", "u_extractor.row_mask[18]$_DFFE_PP_", "SI")


def path_block(start, end, slack):
    verdict = "MET" if slack >= 0 else "VIOLATED"
    return (f"Startpoint: {start}\nEndpoint: {end}\nPath Group: clk\n\n"
            f"  data arrival time\n{slack:13.1f}   slack ({verdict})\n\n")


def write_session(folder, setup_label, setup_slack, gate_slack=None):
    folder.mkdir(parents=True)
    (folder / "setup.rpt").write_text(path_block(WORST[0], WORST[1], setup_slack)
                                      + path_block(NEXT[0], NEXT[1], setup_slack + 3.0))
    (folder / "hold.rpt").write_text(path_block(HOLD[0], HOLD[1], 8.5))
    lines = [
        "session case corner",
        "unannotated_pct 1.00 10 of 1000 drivers",
        f"setup_wns_ps {setup_slack:.1f} {setup_label}",
        f"hold_wns_ps 8.5 {HOLD[0]}/CLK to {HOLD[1]}/{HOLD[2]}",
        "port_setup_ps 52.8 syndrome syn_tvalid to decoder_empty$_SDFF_PP0_/D",
        "port_hold_ps 65.3 syndrome syn_tdata[60] to u_extractor.port_round[12]$_DFFE_PP_/D",
        "insertion_ps 371.2 g_tile[6].u_tile/flop/CLK",
        "skew_ps 44.9 a/CLK b/CLK",
        "tile_pin_arrival_ps 182.3 g_tile[0].u_tile",
        "tile_insertion_ps 177.5 g_tile[0].u_tile g_tile[0].u_tile/flop/CLK",
    ]
    if gate_slack is None:
        lines += ["gate_untimed setup", "gate_untimed hold"]
    elif gate_slack != "lost":
        lines += [f"gate_setup_ps {gate_slack:.1f} 144 gates, u_extractor.row_valid$_DFF_P_/CLK to "
                  "u_extractor.u_gate_row.g_x4.u_icg/ENA",
                  "gate_hold_ps 12.0 144 gates, u_bist.state/CLK to u_bist.u_gate_sequencer.g_x2.u_icg/ENA"]
    lines.append("complete 10 registers 1 macros")
    (folder / "result.txt").write_text("\n".join(lines) + "\n")


CASES = {
    "named": (f"{WORST[0]} to {WORST[1]}/{WORST[2]}", 49.8, 0),
    "first_group": ("u_bridge.req_write$_DFFE_PP_/D", 49.8, 2),
    "other_path": (f"{NEXT[0]} to {NEXT[1]}/{NEXT[2]}", 49.8, 2),
    "miss": (f"{WORST[0]} to {WORST[1]}/{WORST[2]}", -3.2, 1),
    "gates": (f"{WORST[0]} to {WORST[1]}/{WORST[2]}", 49.8, 0, 21.4),
    "gate_miss": (f"{WORST[0]} to {WORST[1]}/{WORST[2]}", 49.8, 1, -6.3),
    "gate_lost": (f"{WORST[0]} to {WORST[1]}/{WORST[2]}", 49.8, 2, "lost"),
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flat_timing_label.py WORK_FOLDER")
    work = pathlib.Path(sys.argv[1])
    wrong = []
    for name, (label, slack, expected, *gate) in CASES.items():
        case = work / name
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                write_session(case / f"{mode}_{corner}", label, slack, *gate)
        run = subprocess.run([sys.executable, str(SUMMARY), str(case)], capture_output=True, text=True)
        said = (run.stderr.strip() or run.stdout.strip().splitlines()[-1]) if (run.stderr or run.stdout) else ""
        print(f"{name}: exit {run.returncode}, expected {expected}: {said[:160]}")
        if run.returncode != expected:
            wrong.append(name)
    if wrong:
        print(f"flat timing summary cases failed: {', '.join(wrong)}")
        sys.exit(1)
    print(f"flat timing summary cases: {len(CASES)} passed")


if __name__ == "__main__":
    main()
