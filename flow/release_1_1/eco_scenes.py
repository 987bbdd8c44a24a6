#!/usr/bin/env python3
"""Fail an ECO stage whose report leaves a scene or unit untimed.

Usage: eco_scenes.py ECO_LOG SCENES

Every line "eco: before|after SCENE setup S hold H registers R ..." and "eco: before|after SCENE UNIT setup S" must
carry numbers. A scene that must time paths and reports "none" is an unread report, as is a stage that prints no
such line for one of the SCENES before the repair.
"""

import re
import sys

SCENE_LINE = re.compile(r"^eco: (before|after) +(\S+) +setup +(\S+) +hold +(\S+) +registers +(\S+) ")
UNIT_LINE = re.compile(r"^eco: (before|after) +(\S+) +(\S+) +setup +(\S+)\s*$")
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, scenes = sys.argv[1], sys.argv[2].split()
    failures = []
    seen = set()
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = SCENE_LINE.match(line)
            if match:
                label, scene = match.group(1), match.group(2)
                seen.add((label, scene))
                values = match.group(3, 4, 5)
            else:
                match = UNIT_LINE.match(line)
                if not match:
                    continue
                values = (match.group(4),)
            if not all(NUMBER.match(value) for value in values):
                failures.append(f"untimed: {line}")
    for scene in scenes:
        if ("before", scene) not in seen:
            failures.append(f"no report line before the repair for scene {scene}")
    for failure in failures:
        print(f"FAIL eco report {failure}")
    if failures:
        sys.exit(1)
    print(f"eco report: {len(scenes)} scenes timed before the repair, every figure a number")


if __name__ == "__main__":
    main()
