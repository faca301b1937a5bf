#!/usr/bin/env python3
import argparse
import re
import sys


# end of the group whose opening brace is at start, by brace count
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group is not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    found = re.search(r'\bpin\("?' + re.escape(args.pin) + r'"?\)\s*\{', text)
    if not found:
        print(f"strip arcs: {args.lib} has no pin {args.pin}")
        return 1
    start = found.end() - 1
    end = group_end(text, start)
    body = text[start:end]
    count = 0
    while True:
        timing = re.search(r"\n\s*timing\s*\(\s*\)\s*\{", body)
        if not timing:
            break
        close = group_end(body, timing.end() - 1)
        body = body[:timing.start()] + body[close:]
        count += 1
    if not count:
        print(f"strip arcs: pin {args.pin} has no timing groups")
        return 1
    with open(args.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"strip arcs: {count} timing groups of pin {args.pin} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
