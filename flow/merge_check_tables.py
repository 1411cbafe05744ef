import argparse
import re
import sys
from pathlib import Path

TEMPLATE = "check_input_slew"
CHECKS = ("setup_rising", "hold_rising")
PIN = re.compile(r'\s*(pin|bus)\("([^"]+)"\)')
KIND = re.compile(r"\s*timing_type\s*:\s*(\w+)\s*;")
SCALAR = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
VALUES = re.compile(r'^(\s*)values\("([-+\d.eE]+)"\);$')


class MergeError(Exception):
    pass


def merge(views, library_name):
    slews = sorted(views)
    texts = {slew: Path(views[slew]).read_text().splitlines() for slew in slews}
    base = texts[slews[0]]
    for slew in slews[1:]:
        if len(texts[slew]) != len(base):
            raise MergeError(f"{views[slew]} has {len(texts[slew])} lines, {views[slews[0]]} {len(base)}")

    # Every line must be the same in all views, but for the library's name and the values of input checks.
    merged = []
    pin = kind = None
    tables = 0
    number = 0
    while number < len(base):
        line = base[number]
        lines = [texts[slew][number] for slew in slews]
        match = PIN.match(line) or KIND.match(line)
        if match and match.re is PIN:
            pin = match.group(2)
        elif match:
            kind = match.group(1)

        if number == 0:
            if not all(re.match(r"library \(\S+\) \{$", text) for text in lines):
                raise MergeError(f"no library line at the top of the views: {line}")
            merged.append(f"library ({library_name}) {{")
            number += 1
            continue

        scalar = SCALAR.match(line)
        if scalar and kind in CHECKS:
            values = [VALUES.match(texts[slew][number + 1]) for slew in slews]
            if not all(values) or any(text != line for text in lines):
                raise MergeError(f"line {number + 2}: the {kind} check of {pin} is no scalar in every view")
            indent, transition = scalar.groups()
            merged.append(f"{indent}{transition}_constraint({TEMPLATE}) {{")
            numbers = ", ".join(f"{float(value.group(2)):.5f}" for value in values)
            merged.append(f'{values[0].group(1)}values("{numbers}");')
            tables += 1
            number += 2
            continue

        if any(text != line for text in lines):
            raise MergeError(f"line {number + 1} differs between the views outside an input check: '{line.strip()}'")
        if re.match(r"\s*comment\s*:", line):
            line = (f'  comment                        : "input setup and hold on constrained_pin_transition, '
                    f'merged from {len(slews)} write_timing_model views by flow/merge_check_tables.py";')
        merged.append(line)
        # The table template goes after the library's own templates, ahead of its bus types.
        if re.match(r"\s*nom_voltage\s*:", line):
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            merged += ["", f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");', "  }"]
        number += 1

    if not tables:
        raise MergeError("no input check found")
    if not any(TEMPLATE in line for line in merged[:200]):
        raise MergeError("no nom_voltage line to place the table template after")
    return merged, tables


def main():
    parser = argparse.ArgumentParser(description="Merge the scalar input checks of timing views written at several "
                                     "input slews into tables on the input's transition.")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", help="SLEW=FILE, the input transition in the views' time unit")
    arguments = parser.parse_args()

    views = {}
    for item in arguments.views:
        slew, _, path = item.partition("=")
        views[float(slew)] = path
    if len(views) < 2:
        print("merge_check_tables: needs views at two slews at least", file=sys.stderr)
        return 1
    try:
        merged, tables = merge(views, arguments.library_name)
    except (MergeError, OSError) as reason:
        print(f"merge_check_tables: {reason}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text("\n".join(merged) + "\n")
    print(f"merge_check_tables: {tables} check tables over {len(views)} slews written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
