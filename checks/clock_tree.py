#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
RAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# The RAMs' fast view is characterized at -55 C, the cells' at -40 C
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
    "typ_1p20V_25C": "typ_1p20V_25C",
}
ARRIVALS = pathlib.Path(__file__).with_name("clock_arrivals.tcl")


def session(layout, spef_folder, mode, sdc, corner, folder, timeout):
    cell_lib = PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib"
    ram_libs = [SRAM / f"lib/{ram}_{CORNERS[corner]}.lib" for ram in RAMS]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM / f"lef/{ram}.lef" for ram in RAMS]
    spef = ""
    if spef_folder:
        spef = pathlib.Path(spef_folder) / f"{corner}.spef"
    for path in [layout, sdc, cell_lib, *ram_libs, *lefs] + ([spef] if spef else []):
        if not pathlib.Path(path).is_file():
            return f"missing {path}"

    out = folder / f"{mode}.{corner}.tsv"
    log = folder / f"{mode}.{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(map(str, lefs)),
                       CLOCK_LIBS=" ".join(map(str, [cell_lib, *ram_libs])),
                       CLOCK_DEF=str(layout), CLOCK_SPEF=str(spef), CLOCK_SDC=str(sdc),
                       CLOCK_RC=str(PLATFORM / "setRC.tcl"), CLOCK_OUT=str(out))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ARRIVALS)]
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s, see {log}"
    if run.returncode != 0:
        return f"openroad exited with {run.returncode}, see {log}"
    if not out.is_file():
        return f"no arrivals written, see {log}"
    lines = out.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return f"arrivals cut short in {out}"
    return lines[:-1]


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew over every sink")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--spef", default="", help="folder of CORNER.spef files; without it, parasitics are estimated")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=list(CORNERS))
    parser.add_argument("--insertion", type=float, default=2.7, help="ns")
    parser.add_argument("--skew", type=float, default=0.6, help="ns")
    parser.add_argument("--clock", action="append", help="clocks that must have sinks (default core_clk, apb_pclk)")
    parser.add_argument("--ram-pins", type=int, default=9, help="SRAM clock pins on the first clock")
    parser.add_argument("--ram-before-capture", action="store_true",
                        help="fail where an SRAM clock pin is later than the earliest register that its read data reaches")
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
    clocks = args.clock or ["core_clk", "apb_pclk"]
    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            parser.error(f"--mode {entry}: give NAME=SDC")
        modes.append((name, sdc))
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mode, sdc in modes:
            for corner in corners:
                jobs[mode, corner] = pool.submit(session, args.layout, args.spef, mode, sdc, corner, folder, args.timeout)

    faults = []
    reads = []
    stages = []
    rams = []
    print(f"{'clock':10} {'mode':6} {'corner':16} {'sinks':>6} {'SRAM':>4} {'insertion':>10} {'skew':>7} {'flops':>7}  latest sink / earliest sink")
    for (mode, corner), job in jobs.items():
        result = job.result()
        if isinstance(result, str):
            faults.append(f"{mode} {corner}: {result}")
            continue
        arrivals = {}
        for line in result:
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("sink", "read", "gate", "ram"):
                faults.append(f"{mode} {corner}: unread line '{line}'")
                continue
            if fields[0] == "read":
                reads.append(f"{mode:6} {corner:16} {fields[4]:>8}  {fields[1]}")
                continue
            if fields[0] == "gate":
                _, gate, trunk, below, _ = fields
                try:
                    earliest, latest, count = below.split()
                    trunk, earliest, latest = float(trunk), float(earliest), float(latest)
                except ValueError:
                    faults.append(f"{mode} {corner}: clock gate {gate} has no arrival or no sink below it")
                    continue
                stages.append(f"{mode:6} {corner:16} {trunk:7.3f} {latest - trunk:8.3f} {latest - earliest:7.3f} {count:>6}  {gate}")
                continue
            if fields[0] == "ram":
                _, pin, ram_arrival, capture, count = fields
                if count == "0":
                    rams.append(f"{mode:6} {corner:16} {float(ram_arrival):7.3f} {'-':>8} {'-':>7} {count:>6}  {pin} (its read data reaches no register)")
                    continue
                try:
                    ram_arrival, capture = float(ram_arrival), float(capture)
                except ValueError:
                    faults.append(f"{mode} {corner}: {pin} has no arrival or no capture register ({ram_arrival}, {capture})")
                    continue
                rams.append(f"{mode:6} {corner:16} {ram_arrival:7.3f} {capture:8.3f} {capture - ram_arrival:7.3f} {count:>6}  {pin}")
                if args.ram_before_capture and ram_arrival > capture:
                    faults.append(f"{mode} {corner}: {pin} arrives {ram_arrival - capture:.3f} ns after its earliest capture register")
                continue
            _, pin, macro, clock, arrival = fields
            if clock == "-":
                faults.append(f"{mode} {corner}: {pin} has no clock")
                continue
            try:
                value = float(arrival)
            except ValueError:
                faults.append(f"{mode} {corner}: {pin} has no arrival ({arrival})")
                continue
            arrivals.setdefault(clock, []).append((value, pin, macro == "1"))
        for clock in clocks:
            if clock not in arrivals:
                faults.append(f"{mode} {corner}: {clock} reaches no sink")
        for clock, sinks in sorted(arrivals.items()):
            latest, earliest = max(sinks), min(sinks)
            insertion, skew = latest[0], latest[0] - earliest[0]
            macros = sum(1 for sink in sinks if sink[2])
            flops = [sink[0] for sink in sinks if not sink[2]]
            flop_skew = f"{max(flops) - min(flops):7.3f}" if flops else f"{'-':>7}"
            print(f"{clock:10} {mode:6} {corner:16} {len(sinks):6} {macros:4} {insertion:10.3f} {skew:7.3f} {flop_skew}  {latest[1]} / {earliest[1]}")
            if clock == clocks[0] and macros != args.ram_pins:
                faults.append(f"{clock} {mode} {corner}: {macros} SRAM clock pins, not {args.ram_pins}")
            if insertion > args.insertion:
                faults.append(f"{clock} {mode} {corner}: insertion {insertion:.3f} ns is over {args.insertion} ns")
            if skew > args.skew:
                faults.append(f"{clock} {mode} {corner}: skew {skew:.3f} ns is over {args.skew} ns")

    print(f"\nTrunk to each clock gate and the subtree below it (ns)\n{'mode':6} {'corner':16} {'trunk':>7} {'subtree':>8} {'skew':>7} {'sinks':>6}  gate")
    for stage in stages:
        print(stage)
    print(f"\nSRAM clock pins against their earliest capture register (ns)\n{'mode':6} {'corner':16} {'SRAM':>7} {'capture':>8} {'ahead':>7} {'regs':>6}  pin")
    for ram in rams:
        print(ram)

    # Sign-off judges these paths; the report shows the margin of each RAM
    print(f"\nSRAM read paths, worst setup slack (ns)\n{'mode':6} {'corner':16} {'slack':>8}  SRAM")
    for read in reads:
        print(read)

    for fault in faults:
        print(f"FAIL {fault}")
    print("clock tree: " + (f"{len(faults)} faults" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
