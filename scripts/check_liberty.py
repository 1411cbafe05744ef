#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# An error in the view is an error of the same size in the top's slack wherever the view stands in for the
# slice, so the tolerance is held to the size of the flow's own hold margins (6 ps kept in the slice, 8 ps of
# hold uncertainty). A larger error is one that the top's closure would not see.
TOLERANCE_PS = 10.0
CORNERS = ("SS", "FF")
SLICES = 8
SELF_TEST_SHIFT_PS = 100.0


class CannotRun(Exception):
    pass


# LIBERTY
GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*(;)?$")


def read_liberty(path):
    """The group tree of a Liberty file. Every line must parse."""
    root = {"type": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "}":
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}:{number}: '}}' closes no group")
            continue
        match = GROUP.match(line)
        if match:
            group = {"type": match.group(1), "name": match.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        match = COMPLEX.match(line) or SIMPLE.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        # write_timing_model leaves the semicolon off the cell's area line, so only that attribute may lack it.
        if match.re is SIMPLE and match.group(3) is None and match.group(1) != "area":
            raise CannotRun(f"{path}:{number}: no semicolon in '{line}'")
        stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
    if len(stack) != 1:
        raise CannotRun(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def groups(group, kind):
    for child in group["groups"]:
        if child["type"] == kind:
            yield child
        else:
            yield from groups(child, kind)


def numbers(text, what, path):
    try:
        return [float(number) for number in (text or "").strip('"').split(",")]
    except ValueError:
        raise CannotRun(f"{path}: {what} has values '{text}'")


def scalar(group, table, path):
    for child in group["groups"]:
        if child["type"] == table:
            values = numbers(child["attributes"].get("values"), table, path)
            if len(values) != 1:
                raise CannotRun(f"{path}: {table} is a table of {len(values)} values, expected one")
            return values[0]
    return None


def check_table(group, table, templates, path):
    """The points (slew, value) of a check, a scalar or a table on the constrained pin's transition alone."""
    for child in group["groups"]:
        if child["type"] != table:
            continue
        values = numbers(child["attributes"].get("values"), table, path)
        if child["name"] == "scalar":
            if len(values) != 1:
                raise CannotRun(f"{path}: {table} is a table of {len(values)} values, expected one")
            return [(0.0, values[0])]
        template = templates.get(child["name"])
        if template is None:
            raise CannotRun(f"{path}: {table} names the unknown template {child['name']}")
        axes = {name: value for name, value in template.items() if name.startswith("variable_")}
        if axes != {"variable_1": "constrained_pin_transition"}:
            raise CannotRun(f"{path}: {table} has the axes {axes}, expected constrained_pin_transition alone")
        index = numbers(child["attributes"].get("index_1", template.get("index_1")), f"{table} index", path)
        if len(index) != len(values) or len(index) < 2 or index != sorted(set(index)):
            raise CannotRun(f"{path}: {table} has {len(values)} values on an index of {len(index)} slews")
        return list(zip(index, values))
    return None


def look_up(points, slew):
    """Linear between the points and beyond the ends, as OpenSTA reads a table."""
    if len(points) == 1:
        return points[0][1]
    below = max([number for number in range(len(points) - 1) if points[number][0] <= slew], default=0)
    (x0, y0), (x1, y1) = points[below], points[below + 1]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def liberty_view(path):
    """Clock-tree paths, input checks and clocked outputs of the slice cell."""
    root = read_liberty(path)
    templates = {group["name"]: group["attributes"] for group in groups(root, "lu_table_template")}
    cells = [cell for cell in groups(root, "cell") if cell["name"] == "dcmp_slice"]
    if len(cells) != 1:
        raise CannotRun(f"{path}: found {len(cells)} cells named dcmp_slice")
    view = {"tree": {}, "checks": {}, "outputs": set()}
    for pin in groups(cells[0], "pin"):
        name = pin["name"]
        for timing in groups(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and name == "clk_core":
                view["tree"][kind[:3]] = scalar(timing, "cell_rise", path)
            elif kind in ("setup_rising", "hold_rising"):
                if timing["attributes"].get("related_pin") != "clk_core":
                    raise CannotRun(f"{path}: {name} has a {kind} arc to {timing['attributes'].get('related_pin')}")
                for transition in ("rise", "fall"):
                    value = check_table(timing, f"{transition}_constraint", templates, path)
                    if value is not None:
                        view["checks"][(name, kind.split("_")[0], transition)] = value
            elif kind == "rising_edge":
                view["outputs"].add(name)
            elif kind is not None:
                raise CannotRun(f"{path}: {name} has a {kind} arc, which this check does not compare")
    if set(view["tree"]) != {"min", "max"}:
        raise CannotRun(f"{path}: clk_core has no min and max clock-tree path")
    if not view["checks"] or not view["outputs"]:
        raise CannotRun(f"{path}: no input checks or no clocked outputs")
    return view


# TIMING SESSIONS
def read_session(path):
    ports, clocks, registers, unclocked = {}, {}, {}, []
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is missing or incomplete")
    for line in lines[:-1]:
        fields = line.split()
        try:
            if fields[0] in ("input", "output") and len(fields) == 9:
                slacks = [None if value == "-" else float(value) for value in fields[4:8]]
                ports[(fields[1], fields[2])] = (fields[0], int(fields[3]), slacks, float(fields[8]))
            elif fields[0] == "clock" and len(fields) == 4:
                clocks[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "registers" and len(fields) == 5:
                registers[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
            elif fields[0] == "unclocked" and len(fields) == 3:
                unclocked.append(fields[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path}: cannot parse '{line}'")
    return {"ports": ports, "clocks": clocks, "registers": registers, "unclocked": unclocked}


def run_session(view, corner, files, work, time_limit, slice_lib=None, tag=""):
    out = work / f"{tag}{view}_{corner}.txt"
    log = work / f"{tag}{view}_{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW=view, CORNER=corner, OUT=str(out), TOP_NETLIST=files["top_netlist"],
                       TOP_SPEF=files["top_spef"], SLICE_NETLIST=files["slice_netlist"],
                       SLICE_SPEF=files["slice_spef"], SLICE_LIB=str(slice_lib or ""))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_liberty.tcl"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=time_limit)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {view} session at {corner} was stopped after {time_limit} s ({log})")
        except FileNotFoundError:
            raise CannotRun("sta is not installed")
    if not out.exists():
        failure = [line for line in log.read_text().splitlines() if line.startswith("FAIL")]
        raise CannotRun(failure[-1] if failure else f"the {view} session at {corner} wrote nothing ({log})")
    return read_session(out)


# COMPARISON
# Every difference is the flat figure less the view's, in ps. For an input the view's check arc becomes
# arc + (slack with the view - flat slack), and the same holds for an output's late clock-to-output. The
# early clock-to-output has the opposite sign, because hold slack grows with the arrival.

# rst_core_n is timed by a maximum delay that ignores clock latency, which its view arc folds in, so the two
# sides measure different things there.
UNCOMPARED = {"rst_core_n"}
KINDS = ("clock-tree path, min", "clock-tree path, max", "input setup", "input hold", "clock to output, late",
         "clock to output, early")


def compare(view, timed, flat, corner):
    results = {kind: [] for kind in KINDS}
    problems = []
    slices = sorted(timed["clocks"])
    if len(slices) != SLICES or sorted(flat["registers"]) != slices:
        raise CannotRun(f"{corner}: slices {slices} in the view's session and {sorted(flat['registers'])} flat")
    if flat["unclocked"]:
        problems.append(f"{len(flat['unclocked'])} slice clock pins without a clock arrival, "
                        f"e.g. {flat['unclocked'][0]}")

    for slice_name in slices:
        pin_early, pin_late = timed["clocks"][slice_name]
        _, register_early, register_late = flat["registers"][slice_name]
        results["clock-tree path, min"].append(
            (register_early - pin_early - view["tree"]["min"], slice_name, "clk_core", view["tree"]["min"], None))
        results["clock-tree path, max"].append(
            (register_late - pin_late - view["tree"]["max"], slice_name, "clk_core", view["tree"]["max"], None))

    for (slice_name, port), (direction, _, slacks, pin_slew) in sorted(timed["ports"].items()):
        if (slice_name, port) not in flat["ports"]:
            problems.append(f"{slice_name}/{port} is missing from the flat session")
            continue
        _, _, flat_slacks, slew = flat["ports"][(slice_name, port)]
        if port in UNCOMPARED:
            continue
        if direction == "input":
            items = [("input setup", "setup", "rise", 0, 1), ("input setup", "setup", "fall", 1, 1),
                     ("input hold", "hold", "rise", 2, 1), ("input hold", "hold", "fall", 3, 1)]
        elif port in view["outputs"]:
            items = [("clock to output, late", None, "rise", 0, 1), ("clock to output, late", None, "fall", 1, 1),
                     ("clock to output, early", None, "rise", 2, -1),
                     ("clock to output, early", None, "fall", 3, -1)]
        else:
            continue
        for kind, check, transition, index, sign in items:
            points = view["checks"].get((port, check, transition)) if check else None
            if check and points is None:
                continue
            # A check table is read at the slew that the view's session gives the slice pin, as STA reads it.
            arc = look_up(points, pin_slew) if check else None
            with_view, without = slacks[index], flat_slacks[index]
            if with_view is None and without is None:
                continue
            if with_view is None or without is None:
                problems.append(f"{kind} of {slice_name}/{port} ({transition}) is timed in one session only")
                continue
            results[kind].append((sign * (with_view - without), slice_name, f"{port} {transition}", arc, slew))
    return results, problems


def judge(corner, results, problems, tolerance):
    failed = list(problems)
    for kind in KINDS:
        entries = results[kind]
        if not entries:
            failed.append(f"{kind}: nothing compared")
            print(f"  {corner} {kind:24} miss  nothing compared")
            continue
        worst = max(entries, key=lambda entry: abs(entry[0]))
        difference, slice_name, where, arc, slew = worst
        passed = abs(difference) <= tolerance
        median = sorted(entry[0] for entry in entries)[len(entries) // 2]
        detail = f"view {arc:.1f} ps, flat {arc + difference:.1f} ps, " if arc is not None else ""
        detail += f"slew {slew:.0f} ps; " if slew is not None else ""
        print(f"  {corner} {kind:24} {'ok  ' if passed else 'miss'}  largest {difference:+.1f} ps at "
              f"{slice_name} {where} ({detail}median {median:+.1f} ps, "
              f"{sum(abs(entry[0]) > tolerance for entry in entries)} of {len(entries)} over {tolerance:g} ps)")
        if not passed:
            failed.append(f"{corner} {kind} {difference:+.1f} ps")
    for problem in problems:
        print(f"  {corner} {problem}")
    return failed


# SELF-TEST
# The copy carries 100 ps more on the slice's latest clock-tree path and in every point of the rising setup of
# out_credit[0].
def plant_faults(source, target):
    lines = Path(source).read_text().splitlines()
    planted = set()
    pin = kind = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        wanted = ((pin == "clk_core" and kind == "max_clock_tree_path" and "cell_rise" not in planted)
                  or (pin == "out_credit[0]" and kind == "setup_rising" and "setup" not in planted))
        match = re.match(r'(\s*values\(")([-\d., ]+)("\);)$', line)
        if wanted and match and re.match(r"\s*(cell_rise\(scalar\)|rise_constraint\()", lines[number - 1]):
            values = [float(value) + SELF_TEST_SHIFT_PS for value in match.group(2).split(",")]
            lines[number] = match.group(1) + ", ".join(f"{value:.5f}" for value in values) + match.group(3)
            planted.add("cell_rise" if kind == "max_clock_tree_path" else "setup")
    if planted != {"cell_rise", "setup"}:
        raise CannotRun(f"self-test: could not plant both faults in {source}")
    Path(target).write_text("\n".join(lines) + "\n")


# A second copy loses the last point of its first check table, which the reader must refuse.
def plant_short_table(source, target):
    lines = Path(source).read_text().splitlines()
    for number, line in enumerate(lines):
        match = re.match(r'(\s*values\(")([^"]+),[^,"]+("\);)$', line)
        if match and re.match(r"\s*(rise|fall)_constraint\(", lines[number - 1]):
            lines[number] = match.group(1) + match.group(2) + match.group(3)
            Path(target).write_text("\n".join(lines) + "\n")
            return
    raise CannotRun(f"self-test: {source} has no check table to shorten")


def main():
    parser = argparse.ArgumentParser(description="Compare the slice's Liberty views with flat timing.")
    parser.add_argument("--slice-dir", default="build/slice")
    parser.add_argument("--slice-netlist", default="build/slice/final.v")
    parser.add_argument("--slice-spef", default="build/slice/final.spef")
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--top-spef", default="build/top/final.spef")
    parser.add_argument("--work", default="build/checks/liberty")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=3600)
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    work = Path(arguments.work) / ("self_test" if arguments.self_test else "")
    work.mkdir(parents=True, exist_ok=True)
    files = {"top_netlist": arguments.top_netlist, "top_spef": arguments.top_spef,
             "slice_netlist": arguments.slice_netlist, "slice_spef": arguments.slice_spef}
    corners = ("SS",) if arguments.self_test else CORNERS
    failed = []
    try:
        libraries = {corner: Path(arguments.slice_dir) / f"dcmp_slice_{corner}.lib" for corner in corners}
        for path in [*files.values(), *libraries.values(), "scripts/check_liberty.tcl", "scripts/flat_design.tcl"]:
            if not Path(path).exists():
                raise CannotRun(f"{path} does not exist")
        if arguments.self_test:
            clean_library = libraries["SS"]
            clean_view = liberty_view(clean_library)
            libraries["SS"] = work / "dcmp_slice_SS.lib"
            plant_faults(clean_library, libraries["SS"])
            # Scalar views (CHECK_TABLES=0) have no check table to shorten, so that fault needs views with tables.
            has_tables = re.search(r"^\s*(rise|fall)_constraint\((?!scalar)", clean_library.read_text(), re.M)
            short_refused = None
            if has_tables:
                plant_short_table(clean_library, work / "dcmp_slice_SS_short.lib")
                try:
                    liberty_view(work / "dcmp_slice_SS_short.lib")
                except CannotRun as reason:
                    short_refused = str(reason)
        views = {corner: liberty_view(libraries[corner]) for corner in corners}

        # The flat sessions take minutes and the view's seconds, so the flat ones start first.
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            flat = {corner: pool.submit(run_session, "flat", corner, files, work, arguments.time_limit)
                    for corner in corners}
            timed = {corner: pool.submit(run_session, "liberty", corner, files, work, arguments.time_limit,
                                         libraries[corner]) for corner in corners}
            if arguments.self_test:
                clean = pool.submit(run_session, "liberty", "SS", files, work, arguments.time_limit, clean_library,
                                    "clean_")
            sessions = {corner: (timed[corner].result(), flat[corner].result()) for corner in corners}
            if arguments.self_test:
                clean_results, _ = compare(clean_view, clean.result(), sessions["SS"][1], "SS")

        print(f"liberty check: slice views of {arguments.slice_dir} against flat timing, func, no derates, "
              f"tolerance {arguments.tolerance_ps:g} ps")
        for corner in corners:
            results, problems = compare(views[corner], *sessions[corner], corner)
            failed += judge(corner, results, problems, arguments.tolerance_ps)
    except CannotRun as reason:
        print(f"FAIL  liberty check: cannot run: {reason}")
        if arguments.self_test:
            print("SELF-TEST FAIL: the check did not run to a verdict")
        return 1

    if arguments.self_test:
        # Each planted value must be refused on its own entries in every slice, and each of those entries must
        # have moved by the planted amount against the clean view, so that no older miss stands in for it.
        def planted_entries(found):
            return {(entry[1], entry[2]): entry[0] for entry in found["clock-tree path, max"] + [
                entry for entry in found["input setup"] if entry[2] == "out_credit[0] rise"]}
        planted, unplanted = planted_entries(results), planted_entries(clean_results)
        caught = len(planted) == 2 * SLICES and planted.keys() == unplanted.keys() and all(
            abs(planted[key]) > arguments.tolerance_ps and abs(planted[key] - unplanted[key] + SELF_TEST_SHIFT_PS) < 1
            for key in planted)
        for (slice_name, where), difference in sorted(planted.items()):
            print(f"  planted {slice_name} {where}: {difference:+.1f} ps, {unplanted[(slice_name, where)]:+.1f} ps "
                  "in the clean view")
        print(f"{'FAIL' if failed else 'PASS'}  liberty check (copy with planted faults): {'; '.join(failed)}")
        if has_tables:
            print(f"{'FAIL' if short_refused else 'PASS'}  liberty check (copy with a short check table): "
                  f"{short_refused or 'read without complaint'}")
        else:
            print("N/A   liberty check (copy with a short check table): not planted, the views have scalar checks")
        if caught and (short_refused or not has_tables):
            print(f"SELF-TEST PASS: the {SELF_TEST_SHIFT_PS:g} ps added to the clock-tree path and to the setup of "
                  "out_credit[0] were refused in every slice"
                  + (", and the short table was refused" if has_tables else ""))
            return 0
        print("SELF-TEST FAIL: a planted fault was not refused")
        return 1
    if failed:
        print(f"FAIL  liberty check: {'; '.join(failed)}")
        return 1
    print(f"PASS  liberty check: every difference within {arguments.tolerance_ps:g} ps at {' and '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
