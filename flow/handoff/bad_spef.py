#!/usr/bin/env python3
"""Bad parasitics for the SPEF checks"""

import argparse
import re
import sys


def net_key(head, body, net, source):
    """Find the net's index: an instance may share its name."""
    keys = [key for key in re.findall(r"^(\*\d+) " + re.escape(net) + r"$", head, re.M)
            if re.search(r"(^|\n\*D_NET )" + re.escape(key) + r" ", body)]
    if len(keys) != 1:
        sys.exit(f"{source}: {len(keys)} nets named {net} in the name map, not one")
    return keys[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["rename", "drop"], help="rename one net, or drop its parasitics")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("net")
    parser.add_argument("new_name", nargs="?", help="the net's new name, for rename")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    head, marker, body = text.partition("\n*D_NET ")
    if not marker:
        sys.exit(f"{args.source}: no *D_NET section")
    key = net_key(head, body, args.net, args.source)

    # Rename the net in the name map, which every section refers to
    if args.mode == "rename":
        if not args.new_name:
            sys.exit("rename: give the new name")
        head = re.sub(r"^" + re.escape(key) + r" .*$", f"{key} {args.new_name}", head, count=1, flags=re.M)
        text = head + marker + body
        print(f"bad input: {args.target} names {args.net} {args.new_name}")

    # Drop the net's section, from its *D_NET line to its *END
    else:
        nets = body.split("\n*D_NET ")
        kept = [net for net in nets if not net.startswith(key + " ")]
        if len(kept) != len(nets) - 1:
            sys.exit(f"{args.source}: {len(nets) - len(kept)} sections of {args.net}, not one")
        text = head + "".join("\n*D_NET " + net for net in kept)
        print(f"bad input: {args.target} lacks the parasitics of {args.net}")

    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
