#!/usr/bin/env python3
"""File list of a bench on release 1.3's patched copies: the files of a design description's "files" or of a file list,
with paths from the project's root, each replaced by its patched copy in the eco folder where make has made one, then
the extra files given; --committed keeps some of them the committed files."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", help="folder of the patched copies, for example build/release_1_3/eco_sources; "
                        "without it every path stays the committed file")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description whose files come first")
    source.add_argument("--list", help="file list, its paths from the project's root")
    source.add_argument("--local-list", help="file list, its paths from its own folder")
    parser.add_argument("--committed", nargs="*", default=[], help="files that stay the committed ones, for a run of "
                        "the patched benches on release 1.2's RTL")
    parser.add_argument("--extra", nargs="*", default=[], help="files after them, as given")
    args = parser.parse_args()

    if args.design:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    else:
        path = args.list or args.local_list
        with open(path) as handle:
            files = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        if args.local_list:
            files = [os.path.normpath(os.path.join(os.path.dirname(path), name)) for name in files]

    chosen = []
    for name in files:
        copy = os.path.join(args.eco, name) if args.eco and name not in args.committed else None
        chosen.append(copy if copy and os.path.isfile(copy) else name)
    for name in chosen + args.extra:
        if not os.path.isfile(name):
            sys.exit("%s is missing" % name)
        print(name)


if __name__ == "__main__":
    main()
