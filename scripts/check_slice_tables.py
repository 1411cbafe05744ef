import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_liberty import CannotRun, groups, read_liberty  # noqa: E402

# The view's tables and flat timing of the slice take the same engine on the same netlist, so they may differ
# only by the interpolation between table points and the rounding of the view's values.
TOLERANCE_PS = 2.0
CORNERS = ("SS", "FF")
# Data, configuration and control inputs, among them the ones with the largest differences on the fourth build.
PORTS = ("in_data[0]", "in_data[125]", "in_data[255]", "in_lane[1]", "cfg_addr[0]", "cfg_addr[3]", "cfg_wdata[7]",
         "cfg_req", "cfg_write", "in_valid", "out_credit[0]")
# Table points and slews between them, over the 30 to 330 ps seen at the top and beyond.
SLEWS = (10, 18, 40, 75, 100, 140, 230, 275, 325, 400)
KINDS = ("setup rise", "setup fall", "hold rise", "hold fall")
SELF_TEST_PORT = "cfg_addr[3]"
SELF_TEST_SHIFT_PS = 5.0


# WRAPPER
def wrapper(library, path):
    """A netlist that passes every pin of the slice cell through a port of the same name."""
    root = read_liberty(library)
    cells = [cell for cell in groups(root, "cell") if cell["name"] == "dcmp_slice"]
    if len(cells) != 1:
        raise CannotRun(f"{library}: found {len(cells)} cells named dcmp_slice")
    widths = {}
    for group in groups(root, "type"):
        widths[group["name"]] = (int(group["attributes"]["bit_from"]), int(group["attributes"]["bit_to"]))
    declarations, connections = [], []
    for group in cells[0]["groups"]:
        if group["type"] not in ("pin", "bus") or group["name"] in ("VDD", "VSS"):
            continue
        name = group["name"]
        direction = group["attributes"]["direction"]
        if group["type"] == "bus":
            high, low = widths[group["attributes"]["bus_type"]]
            declarations.append(f"  {direction} [{high}:{low}] {name};")
        else:
            declarations.append(f"  {direction} {name};")
        connections.append(f"    .{name}({name})")
    names = ", ".join(re.sub(r"^\s*\w+ (\[\S+\] )?(\w+);$", r"\2", line) for line in declarations)
    Path(path).write_text(f"module dcmp_slice_wrapper ({names});\n" + "\n".join(declarations) +
                          "\n  dcmp_slice u_slice (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# SESSIONS
def run_session(view, corner, arguments, work, library=None, tag=""):
    out = work / f"{tag}{view}_{corner}.txt"
    log = work / f"{tag}{view}_{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW=view, CORNER=corner, OUT=str(out), PORTS=" ".join(PORTS),
                       SLEWS=" ".join(str(slew) for slew in SLEWS), NETLIST=arguments.slice_netlist,
                       SPEF=arguments.slice_spef, SLICE_LIB=str(library or ""))
    if view == "liberty":
        environment["WRAPPER"] = str(work / f"{tag}wrapper_{corner}.v")
        wrapper(library, environment["WRAPPER"])
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_slice_tables.tcl"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=arguments.time_limit)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {view} session at {corner} was stopped after {arguments.time_limit} s ({log})")
        except FileNotFoundError:
            raise CannotRun("sta is not installed")
    lines = out.read_text().splitlines() if out.exists() else []
    if not lines or lines[-1] != "end":
        failure = [line for line in log.read_text().splitlines() if line.startswith("FAIL")]
        raise CannotRun(failure[-1] if failure else f"the {view} session at {corner} wrote nothing ({log})")
    checks = {}
    for line in lines[:-1]:
        fields = line.split()
        try:
            if fields[0] != "check" or len(fields) != 7:
                raise ValueError
            for kind, value in zip(KINDS, fields[3:]):
                checks[(fields[1], float(fields[2]), kind)] = float(value)
        except (ValueError, IndexError):
            raise CannotRun(f"{out}: cannot parse '{line}'")
    if len(checks) != len(PORTS) * len(SLEWS) * len(KINDS):
        raise CannotRun(f"{out}: {len(checks)} checks, expected {len(PORTS) * len(SLEWS) * len(KINDS)}")
    return checks


# COMPARISON
def judge(corner, view, flat, tolerance):
    failed = []
    print(f"  {corner}  {'port':14} {'slew':>5}  " + "  ".join(f"{kind + ' flat/view':>21}" for kind in KINDS))
    for port in PORTS:
        for slew in SLEWS:
            cells = []
            for kind in KINDS:
                key = (port, float(slew), kind)
                difference = view[key] - flat[key]
                if abs(difference) > tolerance:
                    failed.append(f"{corner} {port} {kind} at {slew} ps {difference:+.1f} ps")
                cells.append(f"{flat[key]:8.1f} {view[key]:8.1f}{'  ' if abs(difference) <= tolerance else ' *'}")
            print(f"  {corner}  {port:14} {slew:5d}  " + "  ".join(f"{cell:>21}" for cell in cells))
    worst = max(((abs(view[key] - flat[key]), key) for key in flat), key=lambda item: item[0])
    print(f"  {corner}  largest difference {worst[0]:.2f} ps ({worst[1][0]} {worst[1][2]} at {worst[1][1]:g} ps), "
          f"{sum(abs(view[key] - flat[key]) > tolerance for key in flat)} of {len(flat)} over {tolerance:g} ps")
    return failed


# SELF-TEST
# The copy carries 5 ps more in every point of the rising setup table of cfg_addr[3].
def plant_fault(source, target):
    lines = Path(source).read_text().splitlines()
    pin = kind = None
    planted = False
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r'(\s*values\(")([-\d., ]+)("\);)$', line)
        if pin == SELF_TEST_PORT and kind == "setup_rising" and match and not planted \
                and re.match(r"\s*rise_constraint\(", lines[number - 1]):
            values = [float(value) + SELF_TEST_SHIFT_PS for value in match.group(2).split(",")]
            lines[number] = match.group(1) + ", ".join(f"{value:.5f}" for value in values) + match.group(3)
            planted = True
    if not planted:
        raise CannotRun(f"self-test: could not plant the fault in {source}")
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the slice views' input check tables with flat timing "
                                                 "of the slice at a range of input slews.")
    parser.add_argument("--slice-dir", default="build/slice")
    parser.add_argument("--slice-netlist", default="build/slice/final.v")
    parser.add_argument("--slice-spef", default="build/slice/final.spef")
    parser.add_argument("--work", default="build/checks/slice_tables")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=1800)
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    work = Path(arguments.work) / ("self_test" if arguments.self_test else "")
    work.mkdir(parents=True, exist_ok=True)
    corners = ("SS",) if arguments.self_test else CORNERS
    failed = []
    try:
        libraries = {corner: Path(arguments.slice_dir) / f"dcmp_slice_{corner}.lib" for corner in corners}
        for path in [arguments.slice_netlist, arguments.slice_spef, *libraries.values(),
                     "scripts/check_slice_tables.tcl"]:
            if not Path(path).exists():
                raise CannotRun(f"{path} does not exist")
        if arguments.self_test:
            clean_library = libraries["SS"]
            libraries["SS"] = work / "dcmp_slice_SS.lib"
            plant_fault(clean_library, libraries["SS"])
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            flat = {corner: pool.submit(run_session, "flat", corner, arguments, work) for corner in corners}
            timed = {corner: pool.submit(run_session, "liberty", corner, arguments, work, libraries[corner])
                     for corner in corners}
            if arguments.self_test:
                clean = pool.submit(run_session, "liberty", "SS", arguments, work, clean_library, "clean_")
            sessions = {corner: (timed[corner].result(), flat[corner].result()) for corner in corners}
            if arguments.self_test:
                clean_checks = clean.result()
        print(f"slice table check: input checks of the views in {arguments.slice_dir} against flat timing of the "
              f"slice, func, no derates, tolerance {arguments.tolerance_ps:g} ps")
        for corner in corners:
            failed += judge(corner, *sessions[corner], arguments.tolerance_ps)
    except CannotRun as reason:
        print(f"FAIL  slice table check: cannot run: {reason}")
        if arguments.self_test:
            print("SELF-TEST FAIL: the check did not run to a verdict")
        return 1

    if arguments.self_test:
        # The planted table must be refused at every slew, and each of its entries must have moved by the planted
        # amount against the clean view, so that no older miss stands in for it.
        view, flat = sessions["SS"]
        planted = [(SELF_TEST_PORT, float(slew), "setup rise") for slew in SLEWS]
        caught = all(abs(view[key] - flat[key]) > arguments.tolerance_ps
                     and abs(view[key] - clean_checks[key] - SELF_TEST_SHIFT_PS) < 0.1 for key in planted)
        print(f"{'FAIL' if failed else 'PASS'}  slice table check (copy with a planted fault): {'; '.join(failed)}")
        if caught:
            print(f"SELF-TEST PASS: the {SELF_TEST_SHIFT_PS:g} ps added to the rising setup of {SELF_TEST_PORT} "
                  "were refused at every slew")
            return 0
        print("SELF-TEST FAIL: the planted fault was not refused")
        return 1
    if failed:
        print(f"FAIL  slice table check: {len(failed)} checks apart, e.g. {'; '.join(failed[:4])}")
        return 1
    print(f"PASS  slice table check: every input check within {arguments.tolerance_ps:g} ps of flat timing at "
          f"{' and '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
