#!/usr/bin/env python3
"""Give every tracked file that is unchanged in the work tree the time of the last commit that
changed it, so that make judges a kept build folder by content, not by the checkout's dates.

A new checkout dates every file at the time it was laid, which makes each result of a kept build
folder look older than its sources. With the commit times back, a stage is redone only when a
commit after its result changed one of its inputs. Files with uncommitted changes keep their own
time. Prints how many files it set, and fails when git gives no time for a tracked file.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    os.chdir(git("rev-parse", "--show-toplevel").strip())
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    wanted = tracked - changed
    times = {}
    stamp = None
    # newest commit first, so the first time seen for a file is that of its last change
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line in wanted and line not in times:
            times[line] = stamp
    missing = sorted(wanted - set(times))
    if missing:
        print(f"restore_mtimes: FAILED, no commit time for {len(missing)} files, first {missing[0]}")
        return 1
    for name, stamp in times.items():
        if os.path.lexists(name) and not os.path.islink(name):
            os.utime(name, (stamp, stamp))
    print(f"restore_mtimes: {len(times)} files set to their last commit's time, "
          f"{len(changed & tracked)} changed files kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
