#!/usr/bin/env python3
import argparse
import os
import sys

import dcmp_model as model
import gen_cases

WORKLOAD_RANGE = (7500, 8000)


def check_case(name, case, corrupt, folder):
    failures = []
    beats = list(case.beats)
    if corrupt:
        # Beat 1 is the first payload beat, and its first bit is always code data.
        index = 1
        beats[index] ^= 1 << (model.BEAT_BITS - 1)
        print("%-9s flipped bit 255 of beat %d" % (name, index))

    pixels, errors = model.decode(beats, case.firsts, case.writes, case.frames)
    expected = model.expected_pixels(case.images)
    wrong = 0
    first_wrong = None
    for lane in range(model.PIX_LANES):
        got, want = pixels[lane], expected[lane]
        if len(got) != len(want):
            failures.append("lane %d has %d pixels, image has %d" % (lane, len(got), len(want)))
        for index, (a, b) in enumerate(zip(got, want)):
            if a != b:
                wrong += 1
                if first_wrong is None:
                    first_wrong = (lane, index // model.ROW_PIXELS, index % model.ROW_PIXELS, a, b)
    if wrong:
        lane, row, column, a, b = first_wrong
        failures.append("%d pixels differ, first on lane %d row %d column %d: (row, dose) %r against %r"
                        % (wrong, lane, row, column, a, b))
    if errors.code != case.expected_code_errors:
        failures.append("CODE_ERROR count per slice %r, expected %r" % (errors.code, case.expected_code_errors))
    if errors.lane != case.expected_lane_errors:
        failures.append("%d dropped beats, expected %d" % (errors.lane, case.expected_lane_errors))
    if errors.group != case.expected_group_errors:
        failures.append("%d cut groups, expected %d" % (errors.group, case.expected_group_errors))
    if sum(errors.symbol) or sum(errors.run):
        failures.append("SYMBOL_ERROR %d, RUN_ERROR %d" % (sum(errors.symbol), sum(errors.run)))

    figure = case.stream_bits_per_kpixel()
    if name == "workload" and not WORKLOAD_RANGE[0] <= figure <= WORKLOAD_RANGE[1]:
        failures.append("stream_bits_per_kpixel %d outside %d to %d" % ((figure,) + WORKLOAD_RANGE))

    if folder is not None and not corrupt:
        for file_name, text in gen_cases.render_case(case).items():
            path = os.path.join(folder, file_name)
            if not os.path.exists(path):
                failures.append("%s is missing" % path)
                continue
            with open(path) as handle:
                if handle.read() != text:
                    failures.append("%s differs from the model, run model/gen_cases.py" % path)

    payload = [item for item in case.order if item[0] is not None]
    print("%-9s %s  pixels %d  beats %d  stream_bits_per_kpixel %d  spacing violations %d  CODE_ERROR %d  lane drops %d"
          "  cut groups %d" % (name, "FAIL" if failures else "PASS", case.pixels, len(beats), figure,
                               model.spacing_violations(payload), sum(errors.code), errors.lane, errors.group))
    for failure in failures:
        print("    " + failure)
    return not failures


def check_escape_off(case):
    """Decode the case again with ESCAPE.LENGTH of 17 and 31, which must give the same result as 0."""
    failures = []
    results = {}
    for length in (0, 17, 31):
        writes = []
        for address, data in case.writes:
            if address >= 0x1000 and address & 0xfff == model.ESCAPE_OFFSET:
                data = (data & 0xffff) | (length << 16)
            writes.append((address, data))
        pixels, errors = model.decode(case.beats, case.firsts, writes, case.frames)
        results[length] = (pixels, errors.code, errors.symbol, errors.run)
    symbol_errors = sum(results[0][2])
    if symbol_errors == 0:
        failures.append("no escape code in the case, so LENGTH 0 decodes as the loaded code does")
    for length in (17, 31):
        if results[length] != results[0]:
            failures.append("ESCAPE.LENGTH %d decodes differently from 0" % length)
    print("%-9s %s  ESCAPE.LENGTH 17 and 31 decode as 0, with %d SYMBOL_ERROR"
          % ("escape", "FAIL" if failures else "PASS", symbol_errors))
    for failure in failures:
        print("    " + failure)
    return not failures


def main():
    parser = argparse.ArgumentParser(
        description="Encode every case, decode it with the model's own decoder and compare with the image. "
                    "Also compares tests/cases with the model's output. Exits 1 on any mismatch.")
    parser.add_argument("cases", nargs="*", metavar="CASE", help="cases to check (default: all)")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip the first bit of the first payload beat before decoding (the check must fail)")
    parser.add_argument("--cases-dir", default=os.path.join(gen_cases.REPO, "tests", "cases"),
                        help="folder of the generated files (default: tests/cases)")
    parser.add_argument("--no-files", action="store_true", help="skip the comparison with the generated files")
    args = parser.parse_args()

    names = args.cases or list(gen_cases.CASE_NAMES)
    for name in names:
        if name not in gen_cases.BUILDERS:
            parser.error("unknown case %r" % name)
    passed = True
    for name in names:
        folder = None if args.no_files else os.path.join(args.cases_dir, name)
        case = gen_cases.BUILDERS[name]()
        passed &= check_case(name, case, args.corrupt, folder)
        if name == "small" and not args.corrupt:
            passed &= check_escape_off(case)
    print("model check %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
