import argparse
import pathlib
import re
import resource
import subprocess
import sys
import time

# A constraint or query that matches nothing is a fault in every stage, not a warning.
FAULTS = [
    re.compile(r"^\[ERROR "),
    re.compile(r"^\[WARNING STA-\d+\] (port|instance|pin|net|clock|cell|lib cell|library) '.*' not found"),
    re.compile(r"^\[WARNING STA-\d+\] clock arg '.*' clock not found"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Run one flow stage, keep its log and its run time and peak memory.")
    parser.add_argument("--log", type=pathlib.Path, required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    args.log.parent.mkdir(parents=True, exist_ok=True)
    faults = []
    start = time.monotonic()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", bufsize=1)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            if any(fault.search(line) for fault in FAULTS):
                faults.append(line.rstrip())
        code = process.wait()
        seconds = time.monotonic() - start
        peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
        summary = f"{args.log.stem}: {seconds:.0f} s, peak {peak_mb:.0f} MB, exit {code}"
        log.write(f"\nSTAGE {summary}\n")

    with open(args.log.parent / "stages.txt", "a") as table:
        table.write(f"{time.strftime('%Y-%m-%d %H:%M')}  {summary}, {len(faults)} faults\n")
    print(f"STAGE {summary}")
    if faults:
        print(f"STAGE {args.log.stem} FAILED on {len(faults)} faults:", file=sys.stderr)
        for fault in faults[:20]:
            print(f"  {fault}", file=sys.stderr)
    if code or faults:
        sys.exit(code or 1)


if __name__ == "__main__":
    main()
