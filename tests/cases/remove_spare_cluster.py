#!/usr/bin/env python3
"""Layout DEF without one spare cluster"""

import argparse
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spare_report  # noqa: E402
from spare_report import Unreadable, cluster_centroids, read_def, read_lefs, sort_components  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+\s")


def fail(message):
    print(f"remove_spare_cluster: FAIL: {message}")
    sys.exit(1)


def choose_cluster(flops, centroids, limit):
    """The cluster that is the only one within the limit of the most flops, with that count."""
    alone = {cluster: 0 for cluster in centroids}
    for _, x, y in flops:
        near = [cluster for cluster, (cx, cy) in centroids.items() if math.hypot(x - cx, y - cy) <= limit]
        if len(near) == 1:
            alone[near[0]] += 1
    cluster = max(sorted(alone), key=lambda name: alone[name])
    return cluster, alone[cluster]


def strip_net(lines, removed):
    """The net's lines without the removed connections, which stand before its first '+' or its ';', and the
    count of connections left."""
    kept = []
    left = 0
    taken = False
    in_head = True
    for index, line in enumerate(lines):
        if not in_head:
            kept.append(line)
            continue
        plus = PLUS.search(line)
        head, tail = (line[:plus.start()], line[plus.start():]) if plus else (line, "")
        if plus or line.rstrip().endswith(";"):
            in_head = False
        if index == 0:
            name_end = re.match(r"\s*-\s+\S+", head).end()
            prefix, head = head[:name_end], head[name_end:]
        else:
            prefix = ""
        instances = [instance for instance, _ in CONNECTION.findall(head)]
        left += sum(1 for instance in instances if instance not in removed)
        stripped = head.rstrip("\n")
        if any(instance in removed for instance in instances):
            taken = True
            indent = re.match(r"\s*", stripped).group(0)
            stripped = CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), stripped)
            stripped = (" " if index == 0 else indent) + re.sub(r"\s{2,}", " ", stripped.strip())
        if index > 0 and not stripped.strip():
            if not tail:
                continue
            stripped, tail = re.match(r"\s*", line).group(0), tail.lstrip()
        kept.append(prefix + stripped + tail if tail else prefix + stripped + "\n")
    return kept, left, taken


def write_copy(source, target, removed):
    """Copy the DEF, leaving out the removed components, their connections and the nets left with none."""
    components = 0
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        section = None
        statement = []
        nets = []
        for line in handle:
            if section is None:
                if line.startswith(("COMPONENTS ", "NETS ")):
                    section, count = line.split()[:2]
                    count = int(count)
                    if section == "COMPONENTS":
                        out.write(f"COMPONENTS {count - len(removed)} ;\n")
                    continue
                out.write(line)
                continue

            if line.strip() == f"END {section}":
                if statement:
                    fail(f"{section} ends inside a statement")
                # Write the nets only now, since their count stands ahead of them and drops as nets are emptied
                if section == "NETS":
                    out.write(f"NETS {count - dropped} ;\n")
                    out.writelines(nets)
                out.write(line)
                section = None
                continue

            # Collect one statement, from its '-' to its ';'
            if not statement and not line.strip():
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            lines, statement = statement, []
            words = lines[0].split()
            if words[:1] != ["-"] or len(words) < 2:
                fail(f"{section} line not parsed: {lines[0].strip()[:120]}")
            if section == "COMPONENTS":
                if words[1] in removed:
                    components += 1
                else:
                    out.writelines(lines)
                continue
            kept, left, taken = strip_net(lines, removed)
            if taken and left == 0:
                dropped += 1
                continue
            nets.append("".join(kept))
        if section is not None:
            fail(f"end of file inside {section}")
    return components, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF with spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--cluster", help="number of the cluster to take out, as in its names (07)")
    parser.add_argument("--max-distance", type=float, default=40.0)
    args = parser.parse_args()

    # Find the clusters
    spare_report.PROGRAM[0] = "remove_spare_cluster"
    try:
        macros = read_lefs(args.lef)
        print(f"remove_spare_cluster: reading {args.def_file}")
        design = read_def(args.def_file)
        layout = sort_components(design, macros)
    except Unreadable as error:
        fail(str(error))
    if not layout["spares"] or not layout["flops"]:
        fail(f"{args.def_file} has no spares or no flops")
    clusters, centroids = cluster_centroids(layout["spares"])

    # Take out the cluster that alone reaches the most flops within the limit, so that the report must miss on them
    cluster = args.cluster
    if cluster is None:
        cluster, alone = choose_cluster(layout["flops"], centroids, args.max_distance)
        if alone == 0:
            fail(f"every flop has two clusters within {args.max_distance} um, so no cluster alone leaves one beyond")
        print(f"remove_spare_cluster: cluster {cluster} is the only one within {args.max_distance} um of {alone} flops")
    elif cluster not in clusters:
        fail(f"no cluster {cluster} in {args.def_file}")
    removed = set(clusters[cluster])

    # Write the copy and make sure that no pin of the cluster is left
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    components, nets_dropped = write_copy(args.def_file, args.out, removed)
    if components != len(removed):
        fail(f"{components} of the {len(removed)} components of cluster {cluster} were found")
    leftover = re.compile(r"\(\s*spare_c%s_" % cluster)
    with open(args.out) as handle:
        for number, line in enumerate(handle, 1):
            if leftover.search(line):
                fail(f"line {number} of {args.out} still connects cluster {cluster}: {line.strip()[:120]}")
    print(f"remove_spare_cluster: wrote {args.out} without cluster {cluster} "
          f"({components} components, {nets_dropped} nets left without connections)")


if __name__ == "__main__":
    main()
