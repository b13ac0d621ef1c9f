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
SLEWS = pathlib.Path(__file__).with_name("clock_slews.tcl")
LISTED = 20


def session(layout, spef_folder, mode, sdc, corner, folder, timeout):
    (folder / f"{mode}.{corner}.tsv").unlink(missing_ok=True)
    cell_lib = PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib"
    ram_libs = [SRAM / f"lib/{ram}_{CORNERS[corner]}.lib" for ram in RAMS]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM / f"lef/{ram}.lef" for ram in RAMS]
    spef = ""
    if spef_folder:
        spef = pathlib.Path(spef_folder) / f"{corner}.spef"
    for path in [layout, sdc, cell_lib, *ram_libs, *lefs] + ([spef] if spef else []):
        if not pathlib.Path(path).is_file():
            return f"missing {path}"

    out = folder / f"{mode}.{corner}.slews"
    log = folder / f"{mode}.{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ,
                       SLEW_LEFS=" ".join(map(str, lefs)),
                       SLEW_LIBS=" ".join(map(str, [cell_lib, *ram_libs])),
                       SLEW_DEF=str(layout), SLEW_SPEF=str(spef), SLEW_SDC=str(sdc),
                       SLEW_RC=str(PLATFORM / "setRC.tcl"), SLEW_OUT=str(out))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SLEWS)]
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s, see {log}"
    if run.returncode != 0:
        return f"openroad exited with {run.returncode}, see {log}"
    if not out.is_file():
        return f"no slews written, see {log}"
    lines = out.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return f"slews cut short in {out}"
    return lines[:-1]


def main():
    parser = argparse.ArgumentParser(description="slew at every pin of the clock network")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--spef", default="", help="folder of CORNER.spef files; without it, parasitics are estimated")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=list(CORNERS))
    parser.add_argument("--limit", type=float, default=0.5, help="ns")
    parser.add_argument("--clock", action="append", help="clock ports that must start a tree (default core_clk, apb_pclk)")
    parser.add_argument("--out", default="build/checks/clock_slew")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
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
    worst = None
    names = set()
    print(f"{'mode':6} {'corner':16} {'pins':>6} {'over':>6} {'worst':>7}  worst pin")
    for (mode, corner), job in jobs.items():
        label = f"{mode} {corner}"
        result = job.result()
        if isinstance(result, str):
            faults.append(f"{label}: {result}")
            continue

        # READ
        slews = []
        unread = {"missed": [], "unannotated": []}
        for line in result:
            fields = line.split("\t")
            if fields[0] in unread and len(fields) == 2:
                unread[fields[0]].append(fields[1])
                continue
            if fields[0] != "pin" or len(fields) != 5:
                faults.append(f"{label}: unread line '{line}'")
                continue
            _, pin, kind, rise, fall = fields
            try:
                rise, fall = float(rise), float(fall)
            except ValueError:
                faults.append(f"{label}: {pin} has no slew ({rise}, {fall})")
                continue
            slews.append((max(rise, fall), pin, kind, rise, fall))
        if unread["missed"]:
            faults.append(f"{label}: {len(unread['missed'])} register or SRAM clock pins lie outside the clock network, "
                          f"first {unread['missed'][0]}")
        if unread["unannotated"]:
            faults.append(f"{label}: {len(unread['unannotated'])} clock-network drivers have no net in the SPEF, "
                          f"first {unread['unannotated'][0]}")
        slews.sort(key=lambda entry: (-entry[0], entry[1]))
        for clock in clocks:
            if not any(entry[1] == clock and entry[2] == "port" for entry in slews):
                faults.append(f"{label}: clock port {clock} is not in the clock network")
        if not slews:
            faults.append(f"{label}: no clock pin read")
            print(f"{mode:6} {corner:16} {0:6} {'-':>6} {'-':>7}")
            continue

        # TABLE
        with open(folder / f"{mode}.{corner}.tsv", "w") as table:
            table.write("pin\tcell\trise\tfall\tworst\n")
            for value, pin, kind, rise, fall in slews:
                table.write(f"{pin}\t{kind}\t{rise:.4f}\t{fall:.4f}\t{value:.4f}\n")

        # LIMIT
        names.update(entry[1] for entry in slews)
        over = [entry for entry in slews if entry[0] > args.limit]
        top = slews[0]
        print(f"{mode:6} {corner:16} {len(slews):6} {len(over):6} {top[0]:7.3f}  {top[1]} ({top[2]})")
        for value, pin, kind, _, _ in over[:LISTED]:
            print(f"{'':31} {value:7.3f}  {pin} ({kind})")
        if len(over) > LISTED:
            print(f"{'':39} and {len(over) - LISTED} more")
        if over:
            faults.append(f"{label}: {len(over)} pins over {args.limit:.3f} ns, worst {top[0]:.3f} ns at {top[1]}")
        if worst is None or top[0] > worst[0]:
            worst = (top[0], top[1], label)

    for fault in faults:
        print(f"clock slew: FAIL {fault}")
    if faults:
        return 1
    print(f"clock slew: passed, worst {worst[0]:.3f} ns at {worst[1]} ({worst[2]}) over {len(names)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
