#!/usr/bin/env python3
"""Copy of an RTL file with one edit, which must match exactly once."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('source')
    parser.add_argument('output')
    args = parser.parse_args()

    text = open(args.source).read()
    old = args.old.encode().decode('unicode_escape')
    new = args.new.encode().decode('unicode_escape')
    count = text.count(old)
    if count != 1:
        sys.exit(f'gates_mutant: the edit matches {count} times in {args.source}, not once')
    open(args.output, 'w').write(text.replace(old, new))


if __name__ == '__main__':
    main()
