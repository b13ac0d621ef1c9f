import concurrent.futures
import os
import pathlib
import subprocess

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
RAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# The RAMs' fast view is characterized at -55 C, the cells' at -40 C
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
    "typ_1p20V_25C": "typ_1p20V_25C",
}


def session(script, suffix, layout, spef_folder, mode, sdc, corner, folder, timeout):
    """One timing session of one mode and corner, with that corner's libraries only; the table's lines or a fault."""
    cell_lib = PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib"
    ram_libs = [SRAM / f"lib/{ram}_{CORNERS[corner]}.lib" for ram in RAMS]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM / f"lef/{ram}.lef" for ram in RAMS]
    spef = pathlib.Path(spef_folder) / f"{corner}.spef" if spef_folder else ""
    for path in [layout, sdc, cell_lib, *ram_libs, *lefs] + ([spef] if spef else []):
        if not pathlib.Path(path).is_file():
            return f"missing {path}"

    out = folder / f"{mode}.{corner}.{suffix}"
    log = folder / f"{mode}.{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(map(str, lefs)),
                       CLOCK_LIBS=" ".join(map(str, [cell_lib, *ram_libs])),
                       CLOCK_DEF=str(layout), CLOCK_SPEF=str(spef), CLOCK_SDC=str(sdc),
                       CLOCK_RC=str(PLATFORM / "setRC.tcl"), CLOCK_OUT=str(out))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s, see {log}"
    if run.returncode != 0:
        return f"openroad exited with {run.returncode}, see {log}"
    if not out.is_file():
        return f"nothing written, see {log}"
    lines = out.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return f"cut short in {out}"
    return lines[:-1]


def run_sessions(parser, script, suffix, clean=()):
    """Reads the common options and runs one session for each mode and corner; the options and the jobs."""
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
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
                for extension in clean:
                    (folder / f"{mode}.{corner}.{extension}").unlink(missing_ok=True)
                jobs[mode, corner] = pool.submit(session, script, suffix, args.layout, args.spef, mode, sdc, corner, folder,
                                                 args.timeout)
    return args, folder, {key: job.result() for key, job in jobs.items()}


def common_options(parser, out, timeout):
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--spef", default="", help="folder of CORNER.spef files; without it, parasitics are estimated")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=list(CORNERS))
    parser.add_argument("--out", default=out)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=timeout, help="seconds for each session")
