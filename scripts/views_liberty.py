#!/usr/bin/env python3
"""Kit Liberty of one corner for the view sessions, with the clock gates' arcs freed of their condition."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import CannotRun, corner_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", required=True, help="file that gets the Liberty files, one a line")
    arguments = parser.parse_args()
    try:
        files = corner_liberty(arguments.kit_lib, arguments.corner, Path(arguments.work) / arguments.corner)
    except (CannotRun, OSError) as error:
        print(f"views: cannot prepare the {arguments.corner} Liberty: {error}")
        return 1
    Path(arguments.list).write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
