#!/usr/bin/env python3
"""A clock tree's sinks at the slow and fast corners, and the clock terms of busplan's segments.

usage: python3 flow/sta/clock_corners.py SLOW_LATE SLOW_EARLY FAST_LATE FAST_EARLY PLAN_JSON
           [--sinks FILE] [--segments FILE] [--hold-report FILE] [--setup-report FILE]

The four trees are flow/sta/clock_tree_arrivals.tcl's files of one netlist and parasitics file,
at each corner with TREE_DELAY max and min. For every sink it gives the late arrival after the
clock edge and below the generated clock's source pin at both corners, and fits the fast
latency to the sink's pads, trunk stages and trunk wire. For every segment of PLAN_JSON between
two of the tree's registers it pairs the bits, finds the deepest pin that the two clock paths
share, and takes the clock terms as OpenSTA's checks do: at fast the late capture less the
early launch latency below that pin (hold), at slow the late launch less the early capture
latency (setup). The worst bit pair at each corner is compared with the segment's
clock_penalty_ps, and a few estimates of other trees follow. --sinks and --segments write one
row a sink and one a segment. --hold-report (fast) and --setup-report (slow) take flat timing
reports in full_clock_expanded form and check the terms against every path in them between two
of the tree's sinks.
"""
import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_shift  # noqa: E402

KINDS = ("source", "trunk", "pin", "tap", "local", "leaf", "pad")


def fail(message):
    print(f"clock_corners: {message}", file=sys.stderr)
    sys.exit(1)


clock_shift.fail = fail


def percentile(values, p):
    return clock_shift.percentile(values, p)


def load(path, corner, delay):
    try:
        with open(path) as handle:
            header = handle.readline()
    except OSError as error:
        fail(str(error))
    words = {"max": "late", "min": "early"}[delay]
    if not re.search(rf"\b{corner} corner, {words} rise\b", header):
        fail(f"{path}: the first line does not say '{corner} corner, {words} rise'")
    tree = clock_shift.Tree(path)
    tree.arrival = {}
    for load_pin, (driver, driver_arrival, _, arrival, _) in tree.wires.items():
        tree.arrival[driver] = driver_arrival
        tree.arrival[load_pin] = arrival
    return tree


def solve(rows, values):
    """Least squares by the normal equations, with the residuals and R^2."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] + [sum(r[i] * v for r, v in zip(rows, values))]
              for i in range(size)]
    for i in range(size):
        pivot = max(range(i, size), key=lambda r: abs(matrix[r][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        if abs(matrix[i][i]) < 1e-9:
            fail("a fit is singular")
        for r in range(size):
            if r != i:
                factor = matrix[r][i] / matrix[i][i]
                matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[i])]
    coefficients = [matrix[i][size] / matrix[i][i] for i in range(size)]
    residuals = [v - sum(c * x for c, x in zip(coefficients, r)) for r, v in zip(rows, values)]
    mean = statistics.fmean(values)
    total = sum((v - mean) ** 2 for v in values)
    return coefficients, residuals, 1 - sum(e * e for e in residuals) / total


def report_paths(path):
    """(startpoint, endpoint, launch clock pin arrival, capture clock pin arrival, CRPR, edge) of each path."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    out = []
    for number, block in enumerate(text.split("Startpoint: ")[1:], 1):
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        if not end:
            fail(f"{path}: path {number} has no endpoint")
        end = end.group(1)
        launch = capture = None
        credit = edge = 0.0
        for line in block.split("\n"):
            row = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] (\S+) ", line)
            if row and row.group(3) == start + "/CLK" and launch is None:
                launch = float(row.group(2))
            if row and row.group(3) == end + "/CLK":
                capture = float(row.group(2))
            clock = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", line)
            if clock:
                edge = float(clock.group(1))
            if "clock reconvergence pessimism" in line:
                credit = float(line.split()[0])
        out.append((start, end, launch, capture, credit, edge))
    if not out:
        fail(f"{path}: no path")
    return out


def main():
    parser = argparse.ArgumentParser(prog="clock_corners.py", description=__doc__.strip().split("\n")[0])
    for name in ("slow_late", "slow_early", "fast_late", "fast_early", "plan"):
        parser.add_argument(name)
    parser.add_argument("--sinks")
    parser.add_argument("--segments")
    parser.add_argument("--hold-report")
    parser.add_argument("--setup-report")
    args = parser.parse_args()

    trees = {
        ("slow", "max"): load(args.slow_late, "slow", "max"),
        ("slow", "min"): load(args.slow_early, "slow", "min"),
        ("fast", "max"): load(args.fast_late, "fast", "max"),
        ("fast", "min"): load(args.fast_early, "fast", "min"),
    }
    try:
        plan = json.load(open(args.plan))
    except (OSError, ValueError) as error:
        fail(f"{args.plan}: {error}")
    skew = plan.get("options", {}).get("skew_ps") if isinstance(plan, dict) else None
    if not isinstance(skew, (int, float)):
        fail(f"{args.plan}: no options skew_ps")

    slow, fast = trees["slow", "max"], trees["fast", "max"]
    sinks = sorted(slow.sinks)
    for key, tree in trees.items():
        if sorted(tree.sinks) != sinks:
            fail(f"the {' '.join(key)} file has other sinks than the slow max one")

    # paths, the same in every file
    paths = {}
    for sink in sinks:
        stages = slow.stages(sink)
        for tree in trees.values():
            if tree.stages(sink) != stages:
                fail(f"the path of {sink} differs between the files")
        paths[sink] = stages
    sources = {stages[0][2] for stages in paths.values()}
    if len(sources) != 1:
        fail(f"the sinks hang on {len(sources)} source pins")
    source = sources.pop()

    # sinks
    features = {}
    for sink in sinks:
        record = Counter()
        for stage in paths[sink]:
            form, kind = stage[0], stage[1]
            if form == "cell":
                record["cells " + kind] += 1
            for corner in ("slow", "fast"):
                delay = trees[corner, "max"].delay(stage)
                record[f"{corner} {form}"] += delay
                record[f"{corner} {form} {kind}"] += delay
        for corner in ("slow", "fast"):
            tree = trees[corner, "max"]
            record[f"{corner} edge"] = tree.arrival[sink]
            record[f"{corner} below"] = tree.arrival[sink] - tree.arrival[source]
        features[sink] = record

    print(f"# {len(sinks)} sinks of {args.slow_late} and its three companions; late arrivals, ps, after the clock")
    print(f"# edge and below {source}")
    print(f"{'arrival':18s} {'p1':>8s} {'median':>8s} {'p99':>8s} {'min':>8s} {'max':>8s} {'p1-p99':>8s}")
    for corner in ("slow", "fast"):
        for what in ("edge", "below"):
            values = [features[s][f"{corner} {what}"] for s in sinks]
            print(f"{corner + ' ' + what:18s} {percentile(values, 1):8.1f} {statistics.median(values):8.1f} "
                  f"{percentile(values, 99):8.1f} {min(values):8.1f} {max(values):8.1f} "
                  f"{percentile(values, 99) - percentile(values, 1):8.1f}")
    ratios = [features[s]["fast below"] / features[s]["slow below"] for s in sinks]
    print(f"{'fast / slow below':18s} {percentile(ratios, 1):8.3f} {statistics.median(ratios):8.3f} "
          f"{percentile(ratios, 99):8.3f} {min(ratios):8.3f} {max(ratios):8.3f}")

    print()
    print("# stages by the kind of buffer that drives them: cells and delay a sink (mean), fast over slow")
    print(f"{'stages':12s} {'cells':>6s} {'slow':>8s} {'fast':>8s} {'fast/slow':>9s}")
    for kind in KINDS:
        for form in ("cell", "wire"):
            key = f"{form} {kind}"
            total_slow = sum(features[s][f"slow {key}"] for s in sinks)
            if total_slow == 0:
                continue
            total_fast = sum(features[s][f"fast {key}"] for s in sinks)
            cells = f"{sum(features[s]['cells ' + kind] for s in sinks) / len(sinks):.2f}" if form == "cell" else ""
            print(f"{key:12s} {cells:>6s} {total_slow / len(sinks):8.1f} {total_fast / len(sinks):8.1f} "
                  f"{total_fast / total_slow:9.3f}")

    # fits of the fast latency below the source
    fast_below = [features[s]["fast below"] for s in sinks]
    print()
    print("# fits of the fast latency below the source; trunk wire is the slow delay of the trunk's wires on")
    print("# the path, a pad a BUFx2 of the balancing; residual p1 to p99, ps")
    fits = [
        ("count", ["1", "pads", "trunk stages", "trunk wire"],
         lambda f: [1.0, f["cells pad"], f["cells trunk"], f["slow wire trunk"]]),
        ("wire", ["1", "trunk wire"], lambda f: [1.0, f["slow wire trunk"]]),
        ("delay", ["slow pads", "slow other cells", "slow wires"],
         lambda f: [f["slow cell pad"], f["slow cell"] - f["slow cell pad"], f["slow wire"]]),
    ]
    residual = {}
    coefficients = {}
    for name, labels, regressors in fits:
        found, residuals, r2 = solve([regressors(features[s]) for s in sinks], fast_below)
        residual[name] = dict(zip(sinks, residuals))
        coefficients[name] = found
        terms = " + ".join(f"{value:.3f} x {label}" if label != "1" else f"{value:.1f}" for label, value in zip(labels, found))
        print(f"fast = {terms}; residual {percentile(residuals, 1):.1f} to {percentile(residuals, 99):.1f}, R^2 {r2:.3f}")

    print()
    print("# sinks by their pads: medians of trunk stages, slow trunk wire, latency below the source and ratio")
    print(f"{'pads':8s} {'sinks':>6s} {'trunk':>6s} {'wire':>7s} {'slow':>8s} {'fast':>8s} {'ratio':>6s}")
    for low in range(0, 80, 10):
        members = [s for s in sinks if low <= features[s]["cells pad"] < low + 10]
        if not members:
            continue
        print(f"{f'{low}-{low + 9}':8s} {len(members):6d} {statistics.median(features[s]['cells trunk'] for s in members):6.0f} "
              f"{statistics.median(features[s]['slow wire trunk'] for s in members):7.1f} "
              f"{statistics.median(features[s]['slow below'] for s in members):8.1f} "
              f"{statistics.median(features[s]['fast below'] for s in members):8.1f} "
              f"{statistics.median(features[s]['fast below'] / features[s]['slow below'] for s in members):6.3f}")

    if args.sinks:
        with open(args.sinks, "w") as out:
            out.write("sink slow_edge fast_edge slow_below fast_below ratio pads trunk_stages "
                      "slow_pad slow_trunk_cell slow_trunk_wire fast_pad fast_trunk_cell fast_trunk_wire residual\n")
            for s in sinks:
                f = features[s]
                out.write(f"{s} {f['slow edge']:.1f} {f['fast edge']:.1f} {f['slow below']:.1f} {f['fast below']:.1f} "
                          f"{f['fast below'] / f['slow below']:.3f} {f['cells pad']} {f['cells trunk']} "
                          f"{f['slow cell pad']:.1f} {f['slow cell trunk']:.1f} {f['slow wire trunk']:.1f} "
                          f"{f['fast cell pad']:.1f} {f['fast cell trunk']:.1f} {f['fast wire trunk']:.1f} "
                          f"{residual['count'][s]:.1f}\n")

    def pins(sink):
        out = [paths[sink][0][2]]
        for stage in paths[sink]:
            out.append(stage[3])
        return out

    def terms(launch, capture):
        """Clock terms of one bit pair at both corners below the deepest shared pin."""
        launch_pins, capture_pins = pins(launch), pins(capture)
        common = source
        for a, b in zip(launch_pins, capture_pins):
            if a != b:
                break
            common = a
        result = {"common": common, "kind": clock_shift.kind(common), "launch": launch, "capture": capture}
        for corner in ("slow", "fast"):
            late, early = trees[corner, "max"], trees[corner, "min"]
            for side, sink in (("launch", launch), ("capture", capture)):
                result[f"{corner} {side} late"] = late.arrival[sink] - late.arrival[common]
                result[f"{corner} {side} early"] = early.arrival[sink] - early.arrival[common]
                result[f"{corner} {side} edge"] = late.arrival[sink]
            result[f"{corner} hold"] = result[f"{corner} capture late"] - result[f"{corner} launch early"]
            result[f"{corner} setup"] = result[f"{corner} launch late"] - result[f"{corner} capture early"]
            result[f"{corner} skew"] = result[f"{corner} capture late"] - result[f"{corner} launch late"]
        depth = launch_pins.index(common)
        for side, side_pins in (("launch", launch_pins), ("capture", capture_pins)):
            below = set(side_pins[depth + 1:])
            stages = [s for s in paths[side_pins[-1]] if s[3] in below]
            result[side + " pads"] = sum(1 for s in stages if s[0] == "cell" and s[1] == "pad")
            result[side + " trunk"] = sum(1 for s in stages if s[0] == "cell" and s[1] in ("trunk", "pin"))
            result[side + " wire"] = sum(slow.delay(s) for s in stages if s[0] == "wire")
        return result

    # the terms against OpenSTA's own paths
    for report, corner, check in ((args.hold_report, "fast", "hold"), (args.setup_report, "slow", "setup")):
        if not report:
            continue
        differences = []
        for start, end, launch, capture, credit, edge in report_paths(report):
            if f"{start}/CLK" not in paths or f"{end}/CLK" not in paths:
                continue
            if launch is None or capture is None:
                fail(f"{report}: {start} -> {end} has no clock pin arrival on both ends")
            built = capture - launch + credit if check == "hold" else launch - (capture - edge) - credit
            differences.append(terms(f"{start}/CLK", f"{end}/CLK")[f"{corner} {check}"] - built)
        if not differences:
            fail(f"{report}: no path between two sinks of the tree")
        worst = max(differences, key=abs)
        print()
        print(f"# {report}: {len(differences)} paths between two sinks, {corner} {check} term here less the report's "
              f"{min(differences):+.2f} to {max(differences):+.2f} ps")
        if abs(worst) > 0.1:
            fail(f"{report}: a {check} term differs from the report's by {worst:+.2f} ps")

    # registers of a group by bit: bp_x_s1 holds bp_x_s1_b0.., a tree node its children's
    by_group = {}
    for sink in sinks:
        match = re.match(r"^(.*)_b(\d+)/[^/]+$", sink)
        if not match:
            continue
        group, bit = match.group(1), int(match.group(2))
        by_group.setdefault(group, []).append((bit, sink))
        node = re.match(r"^(.*_n\d+)c\d+$", group)
        if node:
            by_group.setdefault("node " + node.group(1), []).append((bit, sink))

    def registers(name):
        return by_group.get(name) or by_group.get("node " + name) or []

    segments = [segment for link in plan.get("links", []) for segment in link.get("segments") or []
                if "/" not in segment["from"] and "/" not in segment["to"]]
    if not segments:
        fail(f"{args.plan}: no segment between two registers")
    rows = []
    problems = []
    for segment in segments:
        label = f"{segment['wire']} {segment['from']} -> {segment['to']}"
        pairs = [(a, b) for bit, a in registers(segment["from"]) for other, b in registers(segment["to"]) if bit == other]
        if not pairs:
            problems.append(f"{label}: no bit pair in the tree")
            continue
        planned = segment.get("clock_penalty_ps", {})
        if "slow_func" not in planned or "fast_func" not in planned:
            problems.append(f"{label}: no clock_penalty_ps slow_func and fast_func")
            continue
        if not {"slow_func", "fast_func"} <= set(segment.get("slack_ps", {})) or \
                not {"early", "late"} <= set(segment.get("model_ps", {})):
            problems.append(f"{label}: no slack_ps slow_func and fast_func or no model_ps early and late")
            continue
        results = [terms(a, b) for a, b in pairs]
        rows.append({"segment": segment, "captures": len({b for _, b in pairs}),
                     "hold": max(results, key=lambda r: r["fast hold"]),
                     "setup": max(results, key=lambda r: r["slow setup"]),
                     "plan fast": planned["fast_func"], "plan slow": planned["slow_func"]})
    for line in problems:
        print(f"clock_corners: {line}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} of {len(segments)} segments not checked")

    # the fast skew split into the slow skew at the pads' ratio and what the corners add
    pad_ratio = coefficients["delay"][0]
    for row in rows:
        hold = row["hold"]
        hold["from slow"] = pad_ratio * hold["slow skew"]
        hold["corners"] = hold["fast skew"] - hold["from slow"]

    print()
    print(f"# {len(rows)} segments between two registers, the worst bit pair at each corner: clock terms below the")
    print("# deepest shared pin against the plan's clock_penalty_ps, ps")
    for corner, check in (("fast", "hold"), ("slow", "setup")):
        built = [row[check][f"{corner} {check}"] for row in rows]
        planned = [row[f"plan {corner}"] for row in rows]
        over = sum(1 for b, p in zip(built, planned) if b > p + 0.05)
        print(f"{corner} {check}: {over} of {len(rows)} over plan; {min(built):.1f} / {statistics.median(built):.1f} / "
              f"{max(built):.1f} (min / median / max) against {min(planned):.1f} to {max(planned):.1f}")
    both = sum(1 for row in rows if row["hold"]["fast hold"] > row["plan fast"] + 0.05
               and row["setup"]["slow setup"] > row["plan slow"] + 0.05)
    print(f"over plan at both corners: {both}")
    wire = [row["hold"]["capture wire"] - row["hold"]["launch wire"] for row in rows]
    corners = [row["hold"]["corners"] for row in rows]
    fit = statistics.linear_regression(wire, corners)
    print(f"corners' part of the fast skew = {fit.slope:.3f} x (capture less launch slow wire below the common pin) "
          f"{fit.intercept:+.1f}, r {statistics.correlation(wire, corners):.3f}")
    kinds = Counter(row["hold"]["kind"] for row in rows)
    print("common pin of the worst bit at fast: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    over = [row["hold"] for row in rows if row["hold"]["fast hold"] > row["plan fast"] + 0.05]
    if over:
        print(f"medians over the {len(over)} over plan at fast: skew {statistics.median(h['fast skew'] for h in over):.1f} "
              f"(slow skew x {pad_ratio:.3f} {statistics.median(h['from slow'] for h in over):.1f}, corners "
              f"{statistics.median(h['corners'] for h in over):.1f}), derate "
              f"{statistics.median(h['fast hold'] - h['fast skew'] for h in over):.1f}; pads below the common pin "
              f"{statistics.median(h['launch pads'] for h in over):.0f} launch, "
              f"{statistics.median(h['capture pads'] for h in over):.0f} capture; slow wire "
              f"{statistics.median(h['launch wire'] for h in over):.1f} launch, "
              f"{statistics.median(h['capture wire'] for h in over):.1f} capture")
    over = [row["setup"] for row in rows if row["setup"]["slow setup"] > row["plan slow"] + 0.05]
    if over:
        print(f"medians over the {len(over)} over plan at slow: skew {statistics.median(-h['slow skew'] for h in over):.1f}, "
              f"derate {statistics.median(h['slow setup'] + h['slow skew'] for h in over):.1f}; over all {len(rows)}: "
              f"derate {statistics.median(r['setup']['slow setup'] + r['setup']['slow skew'] for r in rows):.1f} at slow, "
              f"{statistics.median(r['hold']['fast hold'] - r['hold']['fast skew'] for r in rows):.1f} at fast")

    print()
    print("# worst over plan at fast: hold = skew + derate, the skew as the slow skew at the pads' ratio plus the")
    print("# corners' part; pads, trunk and pin stages and slow wire below the common pin, launch / capture")
    print(f"{'segment':40s} {'common':16s} {'hold':>6s} {'skew':>6s} {'slow':>6s} {'corners':>7s} {'derate':>6s} "
          f"{'pads':>7s} {'trunk':>5s} {'wire':>9s} {'setup':>6s}")
    for row in sorted(rows, key=lambda r: r["plan fast"] - r["hold"]["fast hold"])[:20]:
        hold = row["hold"]
        name = f"{row['segment']['from'].removeprefix('bp_')} -> {row['segment']['to'].removeprefix('bp_')}"
        print(f"{name:40s} {hold['common']:16s} {hold['fast hold']:6.1f} {hold['fast skew']:6.1f} {hold['from slow']:6.1f} "
              f"{hold['corners']:7.1f} {hold['fast hold'] - hold['fast skew']:6.1f} "
              f"{hold['launch pads']:3d}/{hold['capture pads']:<3d} {hold['launch trunk']:2d}/{hold['capture trunk']:<2d} "
              f"{hold['launch wire']:4.0f}/{hold['capture wire']:<4.0f} {row['setup']['slow setup']:6.1f}")

    # estimates
    print()
    print("# estimates, no new layout")
    other_slow = sum(features[s]["slow below"] - features[s]["slow cell pad"] for s in sinks)
    other_fast = sum(features[s]["fast below"] - features[s]["fast cell pad"] for s in sinks)
    ratio = other_fast / other_slow
    plan_slow = max(row["plan slow"] for row in rows)
    tracked = [ratio * row["hold"]["slow hold"] for row in rows]
    over = sum(1 for t, row in zip(tracked, rows) if t > row["plan fast"] + 0.05)
    print(f"(a) every stage at {ratio:.3f}, the fast / slow ratio of the tree without its pads: hold = {ratio:.3f} x the "
          f"slow term of the same orientation, {min(tracked):.1f} / {statistics.median(tracked):.1f} / {max(tracked):.1f}, "
          f"{over} of {len(rows)} over plan; within {plan_slow:.1f} at slow it would take {ratio * plan_slow:.1f} at fast")
    for kind in ("tap", "local", "pin"):
        groups = {}
        for sink in sinks:
            for stage in paths[sink]:
                if stage[0] == "cell" and stage[1] == kind:
                    groups.setdefault(stage[3], []).append(sink)
        groups = {pin: members for pin, members in groups.items() if len(members) > 1}
        if not groups:
            continue
        figures = []
        for pin, members in groups.items():
            figure = {}
            for corner in ("slow", "fast"):
                late, early = trees[corner, "max"], trees[corner, "min"]
                lates = [late.arrival[m] - late.arrival[pin] for m in members]
                earlies = [early.arrival[m] - early.arrival[pin] for m in members]
                figure[corner] = (statistics.median(lates), max(lates) - min(earlies))
            figures.append(figure)
        print(f"(b) sinks below one {kind} buffer ({len(groups)} buffers): latency "
              f"{statistics.median(f['slow'][0] for f in figures):.1f} slow, {statistics.median(f['fast'][0] for f in figures):.1f} "
              f"fast; worst pair's term {statistics.median(f['slow'][1] for f in figures):.1f} / "
              f"{max(f['slow'][1] for f in figures):.1f} slow, {statistics.median(f['fast'][1] for f in figures):.1f} / "
              f"{max(f['fast'][1] for f in figures):.1f} fast (median / max)")
    needed = [row["hold"]["fast hold"] - (row["plan fast"] - skew) for row in rows]
    pad_fast = statistics.median(c[3] - c[1] for d, c in fast.cells.items() if clock_shift.kind(d) == "pad")
    pad_slow = statistics.median(c[3] - c[1] for d, c in slow.cells.items() if clock_shift.kind(d) == "pad")
    captures = sum(row["captures"] for row in rows)
    print(f"(c) fast skew allowance that each segment needs: {min(needed):.1f} / {statistics.median(needed):.1f} / "
          f"{max(needed):.1f}; a pad takes {pad_fast:.1f} ps fast and {pad_slow:.1f} ps slow (medians); "
          f"{captures} capturing bits")
    for allowance in sorted({skew, 50.0, 100.0, 150.0, math.ceil(max(needed))}):
        covered = sum(1 for n in needed if n <= allowance + 0.05)
        extra = allowance - skew
        late = extra * pad_slow / pad_fast * 1.05
        short = sum(1 for row in rows if row["segment"]["slack_ps"]["slow_func"] < late)
        print(f"    {allowance:6.1f} ps: {covered} of {len(rows)} covered; {extra:.1f} ps more early delay a bit, about "
              f"{math.ceil(extra / pad_fast) * captures} pads, {late:.1f} ps more late delay at slow, over the planned "
              f"setup slack of {short} segments")
    # Hold delay added to a chain costs late delay at the chain's own late / early ratio, and the
    # plan's slacks carry the derates (early x 0.95, late x 1.05).
    carried = []
    for row in rows:
        segment = row["segment"]
        ratio = segment["model_ps"]["late"] / segment["model_ps"]["early"]
        carried.append(skew + segment["slack_ps"]["fast_func"]
                       + 0.95 * segment["slack_ps"]["slow_func"] / 1.05 / ratio)
    print(f"    largest allowance that each segment's planned setup slack carries, at its chain's late / early "
          f"ratio: {min(carried):.1f} / {statistics.median(carried):.1f} / {max(carried):.1f}; "
          f"{sum(1 for c, n in zip(carried, needed) if c >= n)} of {len(rows)} carry what they need")

    if args.segments:
        with open(args.segments, "w") as out:
            out.write("# one row a segment, ps; the worst bit pair at fast (launch bit, capturing register) with its common\n"
                      "# pin, its late arrivals after the clock edge at both corners (edge), its late and early latency below\n"
                      "# the common pin, skew (late capture less late launch), the hold term at fast and the same\n"
                      "# orientation at slow, pads and slow wire below the common pin; then the worst pair at slow, its\n"
                      "# setup term and common pin\n")
            columns = ["wire", "from", "to", "bit", "capture", "common"]
            for corner in ("fast", "slow"):
                columns += [f"{corner}_launch_edge", f"{corner}_capture_edge", f"{corner}_launch_late",
                            f"{corner}_launch_early", f"{corner}_capture_late", f"{corner}_capture_early",
                            f"{corner}_skew", f"{corner}_hold"]
            columns += ["plan_fast", "pads", "wire_ps", "setup_launch", "setup_capture", "setup_common",
                        "slow_setup", "plan_slow"]
            out.write(" ".join(columns) + "\n")

            def short(pin):
                return pin.removeprefix("bp_").removesuffix("/CLK")

            for row in rows:
                hold, setup = row["hold"], row["setup"]
                fields = [row["segment"]["wire"], short(row["segment"]["from"]), short(row["segment"]["to"]),
                          re.sub(r".*_b(\d+)$", r"\1", short(hold["launch"])), short(hold["capture"]), hold["common"]]
                for corner in ("fast", "slow"):
                    fields += [f"{hold[f'{corner} {key}']:.1f}" for key in (
                        "launch edge", "capture edge", "launch late", "launch early", "capture late",
                        "capture early", "skew", "hold")]
                fields += [f"{row['plan fast']:.1f}", f"{hold['launch pads']}/{hold['capture pads']}",
                           f"{hold['launch wire']:.0f}/{hold['capture wire']:.0f}", short(setup["launch"]),
                           short(setup["capture"]), setup["common"], f"{setup['slow setup']:.1f}",
                           f"{row['plan slow']:.1f}"]
                out.write(" ".join(fields) + "\n")

if __name__ == "__main__":
    main()
