import argparse
import hashlib
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A stage depends on its stamp alone. A fresh checkout dates every source
# anew, so the stamp's date must move only when the inputs' content does.
def main():
    parser = argparse.ArgumentParser(
        description="Write a stage's input stamp, rewritten only when its text changes.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    lines = []
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} of {args.stamp} does not exist")
        lines.append(f"{file_digest(path)}  {name}")
    lines += [f"setting  {setting}" for setting in args.settings]
    text = "\n".join(lines) + "\n"

    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if old == text:
        return
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp} changed ({len(changed)} inputs)")
    for line in changed[:10]:
        print(f"  {line.split('  ', 1)[-1]}")


if __name__ == "__main__":
    main()
