#!/usr/bin/env python3
"""Compare the routed nets of two DEF files around a wire ECO."""

import argparse
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def statements(path):
    """Yield the token lists of the statements in the NETS section."""
    inside = False
    found = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["NETS"]:
                    inside = True
                    found = True
                continue
            if words[:2] == ["END", "NETS"]:
                if tokens:
                    raise ValueError(f"{path}: statement not closed before END NETS: {' '.join(tokens[:4])}")
                return
            for word in words:
                if word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    word = ";"
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not found:
        raise ValueError(f"{path}: no NETS section")
    raise ValueError(f"{path}: NETS section has no END NETS")


def paths(tokens, name):
    """Split a net's wiring into its paths, each a string with '*' resolved."""
    result = []
    current = None
    status = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            current = None
            if keyword in WIRING:
                status = keyword
                current = [status]
                result.append(current)
                point = None
                index += 1
        elif current is None:
            pass
        elif token == "NEW":
            current = [status]
            result.append(current)
            point = None
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if current[-1] != "RECT":
                for position, value in enumerate(values):
                    if value == "*":
                        if point is None or position >= len(point):
                            raise ValueError(f"net {name}: '*' with no point before it")
                        values[position] = point[position]
                point = values
            current.append("( " + " ".join(values) + " )")
            index = end
        else:
            current.append(token)
        index += 1
    return sorted(" ".join(path) for path in result)


def read_routes(path):
    routes = {}
    for tokens in statements(path):
        if len(tokens) < 2 or tokens[0] != "-":
            raise ValueError(f"{path}: unexpected statement in NETS: {' '.join(tokens[:4])}")
        name = tokens[1]
        if name in routes:
            raise ValueError(f"{path}: net {name} appears twice")
        routes[name] = paths(tokens, name)
    return routes


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="routed DEF before the change")
    parser.add_argument("after", help="routed DEF after the change")
    parser.add_argument("--rerouted", required=True, help="file with the names of the nets routed again, one a line")
    parser.add_argument("--show", type=int, default=20, help="net names listed for each kind of failure")
    args = parser.parse_args()

    try:
        before = read_routes(args.before)
        after = read_routes(args.after)
        rerouted = read_names(args.rerouted)
    except (OSError, ValueError) as error:
        print(f"compare_routes: FAIL {error}")
        return 1

    common = sorted(set(before) & set(after))
    kept = [name for name in common if name not in rerouted and before[name] == after[name]]
    changed = [name for name in common if name not in rerouted and before[name] != after[name]]
    again = [name for name in common if name in rerouted]
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    unlisted = [name for name in added if name not in rerouted]
    unrouted = [name for name in sorted(rerouted) if name in after and not after[name]]
    unknown = sorted(rerouted - set(after))

    print(f"compare_routes: {len(common)} nets compared, {len(kept)} kept, {len(again)} rerouted, "
          f"{len(added)} new, {len(changed)} changed outside the rerouted set, {len(missing)} missing")
    failures = [
        ("untouched nets with other wires", changed),
        ("nets missing after the change", missing),
        ("new nets not in the rerouted set", unlisted),
        ("rerouted nets without wires", unrouted),
        ("rerouted nets not in the DEF after the change", unknown),
    ]
    for label, names in failures:
        if names:
            shown = " ".join(names[:args.show]) + (" ..." if len(names) > args.show else "")
            print(f"compare_routes: {len(names)} {label}: {shown}")
    if any(names for _, names in failures):
        print("compare_routes: FAIL")
        return 1
    print("compare_routes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
