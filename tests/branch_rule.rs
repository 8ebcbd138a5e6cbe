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
    Run { reach: reach.unwrap_or(150.0), plan, text }
}

fn near() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_default", None))
}

fn middle() -> &'static Run {
    static RUN: OnceLock<Run> = OnceLock::new();
    RUN.get_or_init(|| staged("rule_reach_250", Some(250.0)))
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
/// by its point, and None where the rule leaves it undecided or does not cover it.
fn decided(run: &Run, pins: &BTreeMap<String, (f64, f64)>, flops: &BTreeMap<String, StageFlop>, register: &str) -> Option<Hang> {
    if is_pin(register) {
        return Some(Hang::Branch(inst_of(register).to_string()));
    }
    let flop = flops.get(register)?;
    match by_rule(flop, pins, run.reach) {
        Hang::Unsure => None,
        hang => Some(hang),
    }
}

#[test]
fn stage_to_stage_segment_takes_the_local_latency_only_on_one_branch() {
    let mut failures = Vec::new();
    let (mut shared, mut crossing, mut checked) = (0, 0, 0);
    let pins = clock_pins();
    for run in [near(), middle(), wide()] {
        let flops = stage_flops(&run.plan);
        for (link, s) in segments(&run.plan) {
            let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
            let (Some(launch), Some(capture)) = (decided(run, &pins, &flops, from), decided(run, &pins, &flops, to)) else { continue };
            checked += 1;
            if stage_group(from).is_some() && stage_group(to).is_some() {
                if launch.inst().is_some() && launch == capture {
                    shared += 1;
                } else {
                    crossing += 1;
                }
            }
            let mut found = Vec::new();
            check_segment(&run.plan, link, s, launch.inst(), capture.inst(), &mut found);
            failures.extend(found.into_iter().map(|f| format!("reach {}: {}", run.reach, f)));
        }
    }
    assert!(shared >= 8 && crossing >= 8, "{} stage-to-stage segments on one branch and {} across; the case tests too little", shared, crossing);
    assert!(checked >= 100, "only {} segments with both registers decided", checked);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn branches_name_every_stage_group_on_a_branch_once() {
    let mut failures = Vec::new();
    let (mut named, mut unnamed) = (0, 0);
    let pins = clock_pins();
    for run in [near(), middle(), wide(), zero()] {
        let flops = stage_flops(&run.plan);
        let pairs = branch_pairs(&run.text);

        // each group once, each stage group a real one
        let mut seen = BTreeSet::new();
        for (group, inst) in &pairs {
            if !seen.insert(group.clone()) {
                failures.push(format!("reach {}: {} is named twice in clock.branches", run.reach, group));
            }
            if stage_group(group).is_some() && !flops.contains_key(group) {
                failures.push(format!("reach {}: clock.branches names {} on {}, which is no stage group of the plan", run.reach, group, inst));
            }
            if !pins.contains_key(inst) {
                failures.push(format!("reach {}: {} hangs on {}, which is no partition instance", run.reach, group, inst));
            }
        }

        // the named stage groups against the rule
        let given: BTreeMap<&str, &str> = pairs.iter().filter(|(g, _)| stage_group(g).is_some()).map(|(g, i)| (g.as_str(), i.as_str())).collect();
        for (group, flop) in &flops {
            let rule = by_rule(flop, &pins, run.reach);
            let got = given.get(group.as_str()).copied();
            let ok = match &rule {
                Hang::Unsure => true,
                Hang::Branch(inst) => got == Some(inst.as_str()),
                Hang::Source => got.is_none(),
            };
            if !ok {
                failures.push(format!(
                    "reach {}: {} on {:?}, the rule gives {:?} (point ({:.1}, {:.1}), {} to the source's clk, {} to the sink's)",
                    run.reach,
                    group,
                    got,
                    rule,
                    flop.point.0,
                    flop.point.1,
                    flop.source.as_ref().map(|i| format!("{:.1} um", manhattan(pins[i], flop.point))).unwrap_or("-".into()),
                    flop.sink.as_ref().map(|i| format!("{:.1} um", manhattan(pins[i], flop.point))).unwrap_or("-".into()),
                ));
            }
            if got.is_some() {
                named += 1;
            } else {
                unnamed += 1;
            }
        }

        // a group that is not named has every segment at the source
        for (link, s) in segments(&run.plan) {
            for end in ["from", "to"] {
                let register = s[end].as_str().unwrap();
                if stage_group(register).is_some() && !given.contains_key(register) && s["common_point"] != SOURCE {
                    failures.push(format!("reach {}: {} {} -> {} has common point {}, but {} is not named", run.reach, link, s["from"], s["to"], s["common_point"], register));
                }
            }
        }
    }
    assert!(named >= 40 && unnamed >= 20, "{} stage groups named and {} not; the case tests too little", named, unnamed);
    assert!(failures.is_empty(), "{:#?}", failures);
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
