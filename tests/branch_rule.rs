mod branch;
mod common;

use branch::*;
use common::*;
use serde_json::Value;
use std::collections::{BTreeMap, BTreeSet};
use std::sync::OnceLock;

const DIE_SPAN_UM: f64 = 1000.0;

struct Run {
    reach: f64,
    plan: Value,
    text: String,
    tree: Tree,
}

/// The unit case at L = 300 ps with a 300 ps func period, which puts two stages on every east
/// link. The buffers are 12 deep so that those links (loops of 10) close.
fn staged(name: &str, reach: Option<f64>) -> Run {
    let dir = scratch(name);
    let func = variant(&dir, "top_func.sdc", "top_func.sdc", &[("set period 400", "set period 300"), ("set_clock_latency 30 ", "set_clock_latency 300 ")]);
    let bus = variant(&dir, "chip.bus", "chip.bus", &[("depth 8", "depth 12")]);
    let mut inputs = Inputs { rc: unit("unit_rc_resistive.tcl"), bus, ..Inputs::unit_case() };
    for (mode, file) in inputs.sdc.iter_mut() {
        if mode == "func" {
            *file = func.clone();
        }
    }
    if let Some(reach) = reach {
        inputs.extra = vec!["--local-reach".into(), reach.to_string()];
    }
    let out = dir.join("out");
    let plan = inputs.plan(&out);
    let text = read(&out.join("plan.json").to_string_lossy());
    assert_eq!(plan["options"]["local_reach_um"].as_f64(), Some(reach.unwrap_or(150.0)), "options.local_reach_um");
    let tree = Tree::new(&plan, &clock_pins(), reach.unwrap_or(150.0));
    Run { reach: reach.unwrap_or(150.0), plan, text, tree }
}

fn near() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_default", None))
}

fn middle() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_250", Some(250.0)))
}

/// At 100 um node 0 hangs on the root's branch, node 1 on none and node 2 on its nearest
/// endpoint's.
fn nodes() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_100", Some(100.0)))
}

fn wide() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_wide", Some(DIE_SPAN_UM)))
}

fn zero() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_zero", Some(0.0)))
}

/// Every register's branch by the rule: a partition port on its own partition, a stage group
/// by its point with tree node ends as ports, a tree node's group with its node, and None where
/// the rule leaves it undecided.
fn decided(run: &Run, flops: &BTreeMap<String, StageFlop>, register: &str) -> Option<Hang> {
    if is_pin(register) {
        return Some(Hang::Branch(inst_of(register).to_string()));
    }
    let hang = match flops.get(register) {
        Some(flop) => run.tree.stage(flop),
        None => run.tree.group(register)?.clone(),
    };
    (hang != Hang::Unsure).then_some(hang)
}

/// Every segment of the runs whose two registers the rule decides, with their branches.
fn decided_segments<'a>(runs: &[&'a Run]) -> Vec<(&'a Run, &'a str, &'a Value, Hang, Hang)> {
    let mut out = Vec::new();
    for &run in runs {
        let flops = stage_flops(&run.plan);
        for (link, s) in segments(&run.plan) {
            let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
            if let (Some(launch), Some(capture)) = (decided(run, &flops, from), decided(run, &flops, to)) {
                out.push((run, link, s, launch, capture));
            }
        }
    }
    out
}

/// What check_segment finds wrong with one decided segment, named by its run's reach.
fn segment_failures(run: &Run, link: &str, s: &Value, launch: &Hang, capture: &Hang) -> Vec<String> {
    let mut found = Vec::new();
    check_segment(&run.plan, link, s, launch.inst(), capture.inst(), &mut found);
    found.into_iter().map(|f| format!("reach {}: {}", run.reach, f)).collect()
}

#[test]
fn stage_to_stage_segment_takes_the_local_latency_only_on_one_branch() {
    let mut failures = Vec::new();
    let (mut shared, mut crossing, mut checked) = (0, 0, 0);
    for (run, link, s, launch, capture) in decided_segments(&[near(), middle(), wide()]) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        checked += 1;
        if stage_group(from).is_some() && stage_group(to).is_some() {
            if launch.inst().is_some() && launch == capture {
                shared += 1;
            } else {
                crossing += 1;
            }
        }
        failures.extend(segment_failures(run, link, s, &launch, &capture));
    }
    assert!(shared >= 8 && crossing >= 8, "{} stage-to-stage segments on one branch and {} across; the case tests too little", shared, crossing);
    assert!(checked >= 100, "only {} segments with both registers decided", checked);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn tree_node_segments_take_the_branch_of_their_node() {
    let mut failures = Vec::new();
    let (mut shared, mut crossing) = (0, 0);
    for (run, link, s, launch, capture) in decided_segments(&[near(), nodes(), middle(), wide(), zero()]) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        if run.tree.group(from).is_none() && run.tree.group(to).is_none() {
            continue;
        }
        if launch.inst().is_some() && launch == capture {
            shared += 1;
        } else {
            crossing += 1;
        }
        failures.extend(segment_failures(run, link, s, &launch, &capture));
    }
    assert!(shared >= 20 && crossing >= 20, "{} segments at a tree node on one branch and {} across; the case tests too little", shared, crossing);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn branches_name_every_stage_group_on_a_branch_once() {
    let mut failures = Vec::new();
    let (mut named, mut unnamed) = (0, 0);
    let (mut on_root, mut on_endpoint, mut on_none) = (0, 0, 0);
    let pins = clock_pins();
    for run in [near(), nodes(), middle(), wide(), zero()] {
        let flops = stage_flops(&run.plan);
        let pairs = branch_pairs(&run.text);

        // each group once, each a register group of the plan
        let mut seen = BTreeSet::new();
        for (group, inst) in &pairs {
            if !seen.insert(group.clone()) {
                failures.push(format!("reach {}: {} is named twice in clock.branches", run.reach, group));
            }
            if !flops.contains_key(group) && run.tree.group(group).is_none() {
                failures.push(format!("reach {}: clock.branches names {} on {}, which is no stage or tree node group of the plan", run.reach, group, inst));
            }
            if !pins.contains_key(inst) {
                failures.push(format!("reach {}: {} hangs on {}, which is no partition instance", run.reach, group, inst));
            }
        }

        // the stage groups against the rule
        let given: BTreeMap<&str, &str> = pairs.iter().map(|(g, i)| (g.as_str(), i.as_str())).collect();
        for (group, flop) in &flops {
            let rule = run.tree.stage(flop);
            let got = given.get(group.as_str()).copied();
            if !agrees(&rule, got) {
                let distance = |end: &Option<String>| match end.as_deref().map(|e| run.tree.end(e)) {
                    Some(End::Port(inst)) => format!("{:.1} um to {}'s clk", manhattan(pins[&inst], flop.point), inst),
                    Some(End::Unsure) => "undecided".to_string(),
                    _ => "no port".to_string(),
                };
                failures.push(format!(
                    "reach {}: {} on {:?}, the rule gives {:?} (point ({:.1}, {:.1}), source end {}, sink end {})",
                    run.reach,
                    group,
                    got,
                    rule,
                    flop.point.0,
                    flop.point.1,
                    distance(&flop.first),
                    distance(&flop.last),
                ));
            }
            if got.is_some() {
                named += 1;
            } else {
                unnamed += 1;
            }
        }

        // the tree node groups against their node
        for (group, rule) in run.tree.groups() {
            let got = given.get(group).copied();
            if !agrees(rule, got) {
                failures.push(format!("reach {}: {} on {:?}, its node gives {:?}", run.reach, group, got, rule));
            }
            match rule {
                Hang::Branch(inst) if *inst == run.tree.root => on_root += 1,
                Hang::Branch(_) => on_endpoint += 1,
                Hang::Source => on_none += 1,
                Hang::Unsure => {}
            }
        }

        // a group that is not named has every segment at the source
        for (link, s) in segments(&run.plan) {
            for end in ["from", "to"] {
                let register = s[end].as_str().unwrap();
                let group = flops.contains_key(register) || run.tree.group(register).is_some();
                if group && !given.contains_key(register) && s["common_point"] != SOURCE {
                    failures.push(format!("reach {}: {} {} -> {} has common point {}, but {} is not named", run.reach, link, s["from"], s["to"], s["common_point"], register));
                }
            }
        }
    }
    assert!(named >= 40 && unnamed >= 20, "{} stage groups named and {} not; the case tests too little", named, unnamed);
    assert!(on_root >= 4 && on_endpoint >= 4 && on_none >= 4, "tree node groups on the root's branch {}, on an endpoint's {}, on none {}; the case tests too little", on_root, on_endpoint, on_none);
    assert!(failures.is_empty(), "{:#?}", failures);
}

fn agrees(rule: &Hang, named: Option<&str>) -> bool {
    match rule {
        Hang::Unsure => true,
        Hang::Branch(inst) => named == Some(inst.as_str()),
        Hang::Source => named.is_none(),
    }
}

#[test]
fn flop_within_both_reaches_hangs_on_the_sink_branch() {
    let mut failures = Vec::new();
    let (mut both, mut source_only) = (0, 0);
    let pins = clock_pins();
    for run in [near(), middle(), wide()] {
        for (group, flop) in stage_flops(&run.plan) {
            let (Some(source), Some(sink)) = (&flop.source, &flop.sink) else { continue };
            if source == sink {
                continue;
            }
            let inside = |inst: &str| manhattan(pins[inst], flop.point) <= run.reach - BORDER_UM;
            let outside = |inst: &str| manhattan(pins[inst], flop.point) > run.reach + BORDER_UM;
            let want = if inside(sink) && inside(source) {
                both += 1;
                sink
            } else if outside(sink) && inside(source) {
                source_only += 1;
                source
            } else {
                continue;
            };
            let got = named_branch(&run.plan, &group);
            if got.as_deref() != Some(want.as_str()) {
                failures.push(format!("reach {}: {} hangs on {:?}, expected {} (source {}, sink {})", run.reach, group, got, want, source, sink));
            }
        }
    }
    assert!(both >= 20 && source_only >= 6, "{} flops within both reaches and {} within the source's alone; the case tests too little", both, source_only);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn zero_reach_names_no_branch() {
    let run = zero();
    let pairs = branch_pairs(&run.text);
    let flops = stage_flops(&run.plan);
    let mut failures: Vec<String> = pairs.iter().map(|(g, i)| format!("{} hangs on {} at --local-reach 0", g, i)).collect();
    for (link, s) in segments(&run.plan) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        // two ports of one partition share its branch at any reach
        let one_partition = is_pin(from) && is_pin(to) && inst_of(from) == inst_of(to);
        if !one_partition {
            check_segment(&run.plan, link, s, None, None, &mut failures);
        }
    }
    assert!(flops.len() >= 20, "only {} stage groups", flops.len());
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn stage_flops_sit_in_the_window_of_their_point() {
    // two grid cells either way of the point's cell, and a site's half width beyond
    let mut failures = Vec::new();
    let mut bits = 0;
    for run in [near(), wide()] {
        let gcell = run.plan["options"]["gcell_um"].as_f64().unwrap();
        let limit = 2.5 * gcell + 0.5;
        let cells = placed(&run.plan);
        for (group, flop) in stage_flops(&run.plan) {
            let prefix = format!("{}_b", group);
            for (name, at) in cells.iter().filter(|(n, _)| n.strip_prefix(&prefix).map(|b| b.chars().all(|c| c.is_ascii_digit())).unwrap_or(false)) {
                bits += 1;
                let (dx, dy) = (at.0 - flop.point.0, at.1 - flop.point.1);
                if dx.abs() > limit || dy.abs() > limit {
                    failures.push(format!("reach {}: {} at ({:.2}, {:.2}) is ({:.2}, {:.2}) um from its point", run.reach, name, at.0, at.1, dx, dy));
                }
            }
        }
    }
    assert!(bits >= 60, "only {} stage flop bits", bits);
    assert!(failures.is_empty(), "{:#?}", failures);
}
