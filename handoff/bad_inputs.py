#!/usr/bin/env python3
"""Bad inputs of the model check"""

import argparse
import pathlib
import re
import sys


def shift_arc(text, pin, shift):
    # Move the clock-to-output arc of one pin, its early and its late group, by shift on every entry
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"bad-inputs: no pin {pin} in the model")
    end = text.find('\n    pin("', start + 1)
    end = len(text) if end < 0 else end
    body, moved = text[start:end], 0

    def move_table(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}",
                         match.group(2))
        return match.group(1) + numbers + ")"

    def move_group(match):
        nonlocal moved
        if "timing_type : rising_edge;" not in match.group(0):
            return match.group(0)
        moved += 1
        return re.sub(r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)\)', move_table, match.group(0))

    body = re.sub(r"timing\(\)\s*\{.*?\n      \}", move_group, body, flags=re.S)
    if not moved:
        sys.exit(f"bad-inputs: no clock-to-output arc at {pin}")
    return text[:start] + body + text[end:]


def failures(path):
    # Failed ports of a summary, by the kind of check whose verdict stands above them
    found, kind = {}, None
    if not path.is_file():
        sys.exit(f"bad-inputs: {path} is missing")
    for line in path.read_text().splitlines():
        if line.startswith("handoff-check:"):
            kind = "stand-alone" if "stand-alone SDC against" in line else "numeric" if "numeric" in line else "model"
        match = re.match(r"  FAIL (\S+): (.*)", line)
        if match:
            found[(kind, match.group(1))] = match.group(2)
    return found


def judge(arguments):
    good, bad = failures(arguments.good), failures(arguments.bad)
    new = {key: remark for key, remark in bad.items() if key not in good}
    problems = []
    if not arguments.bad.read_text().rstrip().endswith("FAIL"):
        problems.append("the bad input passed")
    if arguments.port:
        if set(new) != {(arguments.kind, arguments.port)}:
            problems.append(f"expected a new failure at {arguments.port} alone, found {sorted(port for _, port in new) or 'none'}")
        elif arguments.word not in new[(arguments.kind, arguments.port)]:
            problems.append(f"{arguments.port} failed, but not as {arguments.word}: {new[(arguments.kind, arguments.port)]}")
    else:
        inputs = {row.split(",")[0] for row in arguments.ports.read_text().splitlines()[1:] if row.endswith(",input")}
        ours = [port for kind, port in new if kind == arguments.kind]
        if not any(port in inputs for port in ours) or any(kind == "model" for kind, _ in new):
            problems.append(f"expected new {arguments.kind} failures with inputs among them and none of the model, "
                            f"found {len(ours)} and {len(new) - len(ours)} elsewhere")
    counts = f"1 checked, {0 if problems else 1} passed, {1 if problems else 0} failed, 0 not checked"
    reason = "; ".join(problems) or f"{len(new)} new failures, {next(iter(new.values()))}"
    print(f"handoff-check: bad input {arguments.name}: {reason}: {counts} {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser(description="Write the bad inputs that the model check must fail on.")
    commands = parser.add_subparsers(dest="command", required=True)
    arc = commands.add_parser("arc", help="a model with one clock-to-output arc moved")
    arc.add_argument("--lib", type=pathlib.Path, required=True)
    arc.add_argument("--pin", required=True)
    arc.add_argument("--shift", type=float, required=True, help="ps, later when positive")
    arc.add_argument("--output", type=pathlib.Path, required=True)
    drivers = commands.add_parser("no-drivers", help="a stand-alone SDC without its driving cells")
    drivers.add_argument("--sdc", type=pathlib.Path, required=True)
    drivers.add_argument("--output", type=pathlib.Path, required=True)
    verdict = commands.add_parser("judge", help="whether a bad input failed for the right reason")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--good", type=pathlib.Path, required=True, help="summary of the unchanged inputs")
    verdict.add_argument("--bad", type=pathlib.Path, required=True, help="summary of the bad input")
    verdict.add_argument("--kind", choices=("model", "stand-alone"), required=True)
    verdict.add_argument("--port", help="the one port that must fail anew")
    verdict.add_argument("--word", default="", help="what its remark must say")
    verdict.add_argument("--ports", type=pathlib.Path, help="port list, whose inputs alone may fail anew")
    arguments = parser.parse_args()

    if arguments.command == "judge":
        judge(arguments)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    if arguments.command == "arc":
        arguments.output.write_text(shift_arc(arguments.lib.read_text(), arguments.pin, arguments.shift))
        print(f"bad-inputs: {arguments.output.name}, the clock-to-output arc of {arguments.pin} moved by {arguments.shift:+.1f} ps")
        return
    lines = arguments.sdc.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    if len(kept) == len(lines):
        sys.exit(f"bad-inputs: {arguments.sdc} has no driving cells")
    arguments.output.write_text("".join(kept))
    print(f"bad-inputs: {arguments.output.name}, {len(lines) - len(kept)} driving cells removed")


if __name__ == "__main__":
    main()
