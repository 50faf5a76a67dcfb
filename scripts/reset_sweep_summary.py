#!/usr/bin/env python3
import argparse
import os
import re
import sys

SWEEPS = ("core", "ring")
LINK_PERIOD_PS = 1000
EVENT = re.compile(r"^event (\d+): (\w+) fall (\d+) ps after a clk_link rise and ([\d.]+) ps after a pll_hi rise, at ([\d.]+) ns")
FAILURE = re.compile(r"^FAIL (?:event (\d+) \((\w+) at clk_link (\d+) ps, clk_core ([\d.]+) ps\)|bring-up), ([^:]+): (.*) at ([\d.]+) ns$")
VERDICT = re.compile(r"^RESET SWEEP (PASS|FAIL)")
HELD = re.compile(r"^event (\d+): frame held at (\d+) words at the fall, FRAME_WORDS (\d+) back in the core")

# the four ways the old asynchronous assertion went wrong, by the check that sees them
CASES = {
    "egress credits": "egress credits",
    "lk_tx framing": "egress credits",
    "host receive": "host receive",
    "force bus": "force bus",
    "frame length": "configuration",
    "torn configuration": "configuration",
}


def expected_offsets(first, last, step, slices, slice_number):
    return list(range(first + (slice_number - 1) * step, last + 1, slices * step))


def main():
    parser = argparse.ArgumentParser(description="Verdict of the timed reset sweeps of every corner")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sweeps", nargs="+", required=True)
    parser.add_argument("--step-ps", type=int, required=True)
    parser.add_argument("--first-ps", type=int, default=0)
    parser.add_argument("--last-ps", type=int, default=LINK_PERIOD_PS - 1)
    parser.add_argument("--slices", type=int, required=True)
    args = parser.parse_args()

    problems = []
    total_events = 0
    for sweep in args.sweeps:
        if sweep not in SWEEPS:
            problems.append("unknown sweep %s" % sweep)
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        sys.exit(1)

    for corner in args.corners:
        if not os.path.exists(os.path.join(args.dir, "sim", corner + ".counts")):
            problems.append("%s: no annotation counts" % corner)
        for sweep in args.sweeps:
            events = {}
            failures = {}
            other = []
            seconds = []
            for slice_number in range(1, args.slices + 1):
                name = "%s_%s_%d" % (corner, sweep, slice_number)
                path = os.path.join(args.dir, "runs", name + ".log")
                if not os.path.exists(path):
                    problems.append("%s: no run log" % name)
                    continue
                wanted = expected_offsets(args.first_ps, args.last_ps, args.step_ps, args.slices, slice_number)
                annotated = False
                verdict = None
                status = None
                seen = []
                held = []
                sdf_messages = []
                for line in open(path, errors="replace"):
                    line = line.rstrip("\n")
                    if line.startswith("annotated "):
                        annotated = True
                    elif line.startswith("SDF "):
                        sdf_messages.append(line)
                    elif line.startswith("exit status "):
                        status = int(line.split()[2])
                    elif line.startswith("run time "):
                        seconds.append(int(line.split()[2]))
                    match = EVENT.match(line)
                    if match:
                        seen.append(int(match.group(3)))
                        events[int(match.group(3))] = float(match.group(4))
                    match = FAILURE.match(line)
                    if match:
                        kind = match.group(5)
                        offset = int(match.group(3)) if match.group(3) is not None else None
                        if offset is not None:
                            offset = (offset, float(match.group(4)))
                        if offset is None or kind not in CASES:
                            other.append("%s: %s" % (name, line))
                        else:
                            failures.setdefault(kind, {}).setdefault(offset, line)
                    elif line.startswith("FAIL"):
                        other.append("%s: %s" % (name, line))
                    match = VERDICT.match(line)
                    if match:
                        verdict = line
                    match = HELD.match(line)
                    if match:
                        held.append((int(match.group(1)), int(match.group(2)), int(match.group(3))))
                if not annotated:
                    problems.append("%s: no annotation" % name)
                if sdf_messages:
                    problems.append("%s: %d SDF messages from Icarus, first: %s" % (name, len(sdf_messages), sdf_messages[0]))
                if verdict is None:
                    problems.append("%s: no verdict (crash or time-out), %d of %d events run" % (name, len(seen), len(wanted)))
                elif status != 0:
                    problems.append("%s: exit status %s" % (name, status))
                elif seen != wanted:
                    problems.append("%s: %d events at offsets other than the %d expected" % (name, len(seen), len(wanted)))
                if verdict is not None and verdict.startswith("RESET SWEEP FAIL"):
                    problems.append("%s: %s" % (name, verdict))

                # a ring event proves nothing about a torn FRAME_WORDS unless a frame sat one word short
                if sweep == "ring":
                    short = [event for event, words, limit in held if words != limit - 1]
                    if len(held) != len(seen):
                        problems.append("%s: %d ring events, %d with the frame held at the fall" % (name, len(seen), len(held)))
                    if short:
                        problems.append("%s: %d ring events without a frame one word short at the fall, first event %d"
                                        % (name, len(short), short[0]))
            total_events += len(events)
            failed = sorted({offset for kind in failures for offset in failures[kind]})
            print("%s %s: %d events, clk_link offsets %s ps, %d failed; run times %s s"
                  % (corner, sweep, len(events), "%d to %d" % (min(events), max(events)) if events else "none",
                     len(failed), " ".join(str(value) for value in seconds)))
            for kind in sorted(failures):
                offsets = sorted(failures[kind])
                print("%s %s %s (%s): %d events at clk_link/clk_core offsets %s ps"
                      % (corner, sweep, kind, CASES[kind], len(offsets),
                         " ".join("%d/%.1f" % offset for offset in offsets)))
                for offset in offsets[:3]:
                    print("  %s" % failures[kind][offset])
            for line in other[:10]:
                print("  %s" % line)
            if len(other) > 10:
                print("  %d more failure lines" % (len(other) - 10))

    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        print("FAIL timed reset sweep: %d problems in %s" % (len(problems), " ".join(args.corners)))
        sys.exit(1)
    print("PASS timed reset sweep in %s: %d events" % (" ".join(args.corners), total_events))


if __name__ == "__main__":
    main()
