#!/usr/bin/env python3
"""Proves that each mode that shares another's timing view has the same view at every corner, apart from its name."""
import argparse
import os
import sys


def body(path, library):
    with open(path) as handle:
        text = handle.read()
    head = f'library ({library}) {{'
    if text.count(head) != 1:
        sys.exit(f'{path} does not name its library {library}')
    return text.replace(head, 'library () {')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--shares', nargs='+', required=True, help='MODE=VIEW_MODE')
    args = parser.parse_args()

    unequal = 0
    for share in args.shares:
        mode, view_mode = share.split('=')
        for corner in args.corners:
            names = [f'demapper_cluster_{name}_{corner}' for name in (mode, view_mode)]
            texts = [body(os.path.join(args.folder, f'{name}.lib'), name) for name in names]
            if texts[0] == texts[1]:
                print(f'view shares: {mode} {corner} equals {view_mode} {corner}')
                continue
            unequal += 1
            lines = [text.split('\n') for text in texts]
            first = next((number for number, pair in enumerate(zip(*lines)) if pair[0] != pair[1]),
                         min(len(lines[0]), len(lines[1])))
            print(f'view shares: {mode} {corner} differs from {view_mode} {corner} from line {first + 1}')
    if unequal:
        sys.exit(f'{unequal} views differ from the views that they were to share')


if __name__ == '__main__':
    main()
