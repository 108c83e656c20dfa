#!/usr/bin/env python3
"""Tell which configurations named in runs/signoff.csv still exist at HEAD.

With --retire, the rows of configurations whose file is gone move to
runs/signoff_retired.csv with the commit where the file was last present.
With --check, exit 1 when runs/signoff.csv names a configuration without a file.
"""

import argparse
import csv
import subprocess
import sys
import tomllib
from pathlib import Path, PurePosixPath


class Failure(Exception):
    pass


def git(repo, *arguments):
    result = subprocess.run(["git", "-C", str(repo), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def configuration_name(path, text):
    # a configuration is named by its own name key, else by its file
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"cannot read {path}: {error}")
    name = data.get("name")
    return name if isinstance(name, str) else PurePosixPath(path).stem


def is_configuration(path):
    return path.endswith(".toml") and not path.endswith(".limits.toml")


def live_configurations(repo, revision):
    names = {}
    for path in git(repo, "ls-tree", "-r", "--name-only", revision, "--", "signoff").split():
        if is_configuration(path):
            names[configuration_name(path, git(repo, "show", f"{revision}:{path}"))] = path
    return names


def retired_configurations(repo, revision):
    # newest deletion first, so a name deleted twice keeps its last file
    names = {}
    log = git(repo, "log", "--diff-filter=D", "--name-only", "--format=commit %H", revision, "--", "signoff")
    commit = None
    for line in log.splitlines():
        if line.startswith("commit "):
            commit = line.split()[1]
        elif line and is_configuration(line):
            present = git(repo, "rev-parse", "--short", f"{commit}^").strip()
            name = configuration_name(line, git(repo, "show", f"{present}:{line}"))
            names.setdefault(name, (line, present))
    return names


def read_rows(path):
    try:
        with open(path, newline="") as source:
            reader = csv.reader(source)
            header = next(reader, None)
            rows = list(reader)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not header or header[0] != "name":
        raise Failure(f"{path} does not begin with a header whose first column is name")
    return header, rows


def write_rows(path, header, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--repo", default=".")
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--csv", default="runs/signoff.csv")
    parser.add_argument("--retired", default="runs/signoff_retired.csv")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--check", action="store_true")
    action.add_argument("--retire", action="store_true")
    args = parser.parse_args()

    try:
        live = live_configurations(args.repo, args.revision)
        header, rows = read_rows(args.csv)
        names = list(dict.fromkeys(row[0] for row in rows))
        missing = [name for name in names if name not in live]
        retired = retired_configurations(args.repo, args.revision) if missing else {}

        print(f"{'configuration':34} {'rows':>5}  file at {args.revision}")
        for name in names:
            count = sum(row[0] == name for row in rows)
            if name in live:
                state = live[name]
            elif name in retired:
                state = f"missing ({retired[name][0]} last present at {retired[name][1]})"
            else:
                state = "missing (no such configuration in the history)"
            print(f"{name:34} {count:5d}  {state}")

        if args.check:
            if missing:
                print(f"signoff rows: FAIL: {args.csv} names configurations without a file at {args.revision}: {', '.join(missing)}")
                return 1
            print(f"signoff rows: PASS ({len(names)} configurations, each with its file at {args.revision})")
            return 0

        if args.retire and missing:
            unknown = [name for name in missing if name not in retired]
            if unknown:
                raise Failure(f"no commit found where these configurations were present: {', '.join(unknown)}")
            moved = [row + [retired[row[0]][1]] for row in rows if row[0] in missing]
            if Path(args.retired).exists():
                old_header, old_rows = read_rows(args.retired)
                if old_header != header + ["last_present"]:
                    raise Failure(f"{args.retired} has the header {','.join(old_header)}, not that of {args.csv} and last_present")
                moved = old_rows + [row for row in moved if row not in old_rows]
            write_rows(args.retired, header + ["last_present"], moved)
            write_rows(args.csv, header, [row for row in rows if row[0] not in missing])
            print(f"signoff rows: moved the rows of {', '.join(missing)} to {args.retired}")
    except Failure as error:
        print(f"signoff rows: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
