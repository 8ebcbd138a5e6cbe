mod branch;
mod common;

use branch::*;
use common::*;
use serde_json::Value;
use std::collections::BTreeMap;
use std::path::{Path, PathBuf};
use std::sync::OnceLock;

/// The unit case with the stage clock's planned latency set to `latency` in mode func.
fn with_latency(mut inputs: Inputs, dir: &Path, latency: f64) -> Inputs {
    let func = variant(dir, "top_func.sdc", "top_func.sdc", &[("set_clock_latency 30 ", &format!("set_clock_latency {} ", latency))]);
    for (mode, file) in inputs.sdc.iter_mut() {
        if mode == "func" {
            *file = func.clone();
        }
    }
    inputs
}

fn resistive() -> Inputs {
    Inputs { rc: unit("unit_rc_resistive.tcl"), ..Inputs::unit_case() }
}

/// One plan at L = 300 ps with the given extra options, in its own scratch folder.
fn run_at_300(name: &str, base: Inputs, extra: &[&str]) -> (PathBuf, Value) {
    let dir = scratch(name);
    let mut inputs = with_latency(base, &dir, 300.0);
    inputs.extra = extra.iter().map(|s| s.to_string()).collect();
    let out = dir.join("out");
    let plan = inputs.plan(&out);
    (out, plan)
}

fn plain_300() -> &'static (PathBuf, Value) {
    static RUN: OnceLock<(PathBuf, Value)> = OnceLock::new();
    RUN.get_or_init(|| run_at_300("branch_plain_300", Inputs::unit_case(), &[]))
}

fn resistive_300() -> &'static (PathBuf, Value) {
    static RUN: OnceLock<(PathBuf, Value)> = OnceLock::new();
    RUN.get_or_init(|| run_at_300("branch_resistive_300", resistive(), &[]))
}

/// Checks the latencies and clock penalty that a segment record gives for its common point, with
/// `latency` below it at the slow corner and `fast` at the fast one.
fn check_clock_terms(link: &str, s: &Value, latency: f64, fast: f64, failures: &mut Vec<String>) {
    for key in ["launch_latency_ps", "capture_latency_ps"] {
        for (corner, want) in [("slow", latency), ("fast", fast)] {
            let got = s[key][corner].as_f64().unwrap_or(f64::NAN);
            if (got - want).abs() > 0.05 {
                failures.push(format!("{} {} -> {}: {} {} is {}, expected {}", link, s["from"], s["to"], key, corner, got, want));
            }
        }
    }
    for (key, below) in [("slow_func", latency), ("slow_test", latency), ("fast_func", fast), ("fast_test", fast)] {
        let got = s["clock_penalty_ps"][key].as_f64().unwrap_or(f64::NAN);
        let want = (LATE - EARLY) * below + SKEW;
        if (got - want).abs() > 0.05 {
            failures.push(format!("{} {} -> {}: clock_penalty_ps {} is {}, expected {:.2}", link, s["from"], s["to"], key, got, want));
        }
    }
}

/// The planned latency at the fast corner, as the segments at the stage clock's source give it:
/// one figure for every such segment and never above L.
fn fast_latency(plan: &Value, latency: f64, failures: &mut Vec<String>) -> f64 {
    let mut figures: Vec<f64> = segments(plan)
        .iter()
        .filter(|(_, s)| s["common_point"] == SOURCE)
        .map(|(_, s)| s["launch_latency_ps"]["fast"].as_f64().unwrap_or(f64::NAN))
        .collect();
    figures.sort_by(|a, b| a.partial_cmp(b).unwrap());
    figures.dedup_by(|a, b| (*a - *b).abs() <= 0.05);
    if figures.len() != 1 || !(figures[0] > 0.0 && figures[0] <= latency + 0.05) {
        failures.push(format!("fast latencies at {}: {:?}, expected one figure in (0, {}]", SOURCE, figures, latency));
    }
    figures.first().copied().unwrap_or(latency)
}

/// Every segment record against the rule: a branch common point has X (at most L) below it and
/// pays (late - early) X + S, and both its registers hang on that branch. The stage clock's
/// source has L below it and pays (late - early) L + S, and its two registers share no branch.
fn check_penalties(plan: &Value, latency: f64, local: f64) -> (usize, usize, Vec<String>) {
    let mut failures = Vec::new();
    let fast = fast_latency(plan, latency, &mut failures);
    let (mut branch, mut source) = (0, 0);
    for (link, s) in segments(plan) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        let (launch, capture) = (named_branch(plan, from), named_branch(plan, to));
        let point = s["common_point"].as_str().unwrap_or("");
        if let Some(inst) = branch_of(point) {
            branch += 1;
            if launch.as_deref() != Some(inst) || capture.as_deref() != Some(inst) {
                failures.push(format!("{} {} -> {}: common point {}, but the registers hang on {:?} and {:?}", link, from, to, point, launch, capture));
            }
            check_clock_terms(link, s, local.min(latency), local.min(fast), &mut failures);
        } else if point == SOURCE {
            source += 1;
            if launch.is_some() && launch == capture {
                failures.push(format!("{} {} -> {}: common point {}, but both registers hang on {:?}", link, from, to, point, launch));
            }
            check_clock_terms(link, s, latency, fast, &mut failures);
        } else {
            failures.push(format!("{} {} -> {}: common point {:?} is neither a branch nor {}", link, from, to, point, SOURCE));
        }
    }
    (branch, source, failures)
}

#[test]
fn branch_segments_pay_the_local_latency_and_all_others_the_whole_latency() {
    let mut failures = Vec::new();
    let (mut branch, mut source) = (0, 0);
    for (_, plan) in [plain_300(), resistive_300()] {
        let (b, s, f) = check_penalties(plan, 300.0, 100.0);
        branch += b;
        source += s;
        failures.extend(f);
    }
    assert!(branch >= 5 && source >= 5, "{} branch and {} source segments; the case tests too little", branch, source);
    assert!(failures.is_empty(), "{:#?}", failures);
}

/// The stage flops against rules 1 to 3 of the clock latency assumption, on their planned
/// points: the group's entry in clock.branches, and the common point of every segment whose
/// other register's branch is known (a tree node's register as plan.json names it). Returns the
/// decided flops that hang on a branch and that do not, and the failures.
fn check_anchors(plan: &Value, reach: f64) -> (usize, usize, Vec<String>) {
    let pins = clock_pins();
    let flops = stage_flops(plan);
    let mut failures = Vec::new();
    let (mut hanging, mut free) = (0, 0);
    let branch = |register: &str| -> Option<Hang> {
        match flops.get(register) {
            Some(flop) => Some(by_rule(flop, &pins, reach)).filter(|h| *h != Hang::Unsure),
            None => Some(named_branch(plan, register).map(Hang::Branch).unwrap_or(Hang::Source)),
        }
    };

    for (group, flop) in &flops {
        let Some(rule) = branch(group) else { continue };
        if rule.inst().is_some() {
            hanging += 1;
        } else {
            free += 1;
        }
        let named = plan["clock"]["branches"][group.as_str()].as_str();
        if named != rule.inst() {
            failures.push(format!(
                "reach {}: clock.branches gives {} {:?}, expected {:?} (point ({:.1}, {:.1}), {} to the source's clk, {} to the sink's)",
                reach,
                group,
                named,
                rule.inst(),
                flop.point.0,
                flop.point.1,
                flop.source.as_ref().map(|i| format!("{:.1} um", manhattan(pins[i], flop.point))).unwrap_or("-".into()),
                flop.sink.as_ref().map(|i| format!("{:.1} um", manhattan(pins[i], flop.point))).unwrap_or("-".into()),
            ));
        }
    }

    for (_, s) in segments(plan) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        if !flops.contains_key(from) && !flops.contains_key(to) {
            continue;
        }
        let (Some(launch), Some(capture)) = (branch(from), branch(to)) else { continue };
        let want = match (launch.inst(), capture.inst()) {
            (Some(a), Some(b)) if a == b => branch_point(a),
            _ => SOURCE.to_string(),
        };
        let point = s["common_point"].as_str().unwrap_or("");
        if point != want {
            failures.push(format!("reach {}: {} -> {} has common point {}, expected {} (registers on {:?} and {:?})", reach, from, to, point, want, launch, capture));
        }
    }
    (hanging, free, failures)
}

#[test]
fn stage_flop_hangs_on_the_branch_whose_clock_pin_is_within_the_reach() {
    let mut failures = Vec::new();
    let (mut hanging, mut free) = (0, 0);
    let mut runs: Vec<(f64, Value)> = vec![(150.0, plain_300().1.clone()), (150.0, resistive_300().1.clone())];
    for reach in [60.0, 110.0] {
        let (_, plan) = run_at_300(&format!("branch_reach_{}", reach), resistive(), &["--local-reach", &reach.to_string()]);
        runs.push((reach, plan));
    }
    for (reach, plan) in &runs {
        let (h, f, fail) = check_anchors(plan, *reach);
        hanging += h;
        free += f;
        failures.extend(fail);
    }
    assert!(hanging >= 3 && free >= 3, "{} decided flops on a branch and {} off; the case tests too little", hanging, free);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn flop_within_reach_of_both_ends_hangs_on_the_sink_branch() {
    // a reach wider than the die puts every stage flop within reach of both partitions
    let (_, plan) = run_at_300("branch_reach_wide", resistive(), &["--local-reach", "1000"]);
    let flops = stage_flops(&plan);
    let mut failures = Vec::new();
    let mut both = 0;
    let branch = |register: &str| -> Option<String> {
        if is_pin(register) {
            return Some(inst_of(register).to_string());
        }
        let flop = &flops[register];
        flop.sink.clone().or(flop.source.clone())
    };
    for (link, s) in segments(&plan) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        if link.starts_with("cfg_") {
            continue;
        }
        let (launch, capture) = (branch(from), branch(to));
        let want = match (&launch, &capture) {
            (Some(a), Some(b)) if a == b => branch_point(a),
            _ => SOURCE.to_string(),
        };
        let point = s["common_point"].as_str().unwrap_or("");
        if point != want {
            failures.push(format!("{} {} -> {}: common point {}, expected {}", link, from, to, point, want));
        }
    }
    for (group, flop) in &flops {
        if let (Some(source), Some(sink)) = (&flop.source, &flop.sink) {
            if source != sink {
                both += 1;
                if named_branch(&plan, group).as_ref() != Some(sink) {
                    failures.push(format!("{} hangs on {:?}, expected the sink {}", group, named_branch(&plan, group), sink));
                }
            }
        }
    }
    check_anchors(&plan, 1000.0).2.iter().for_each(|f| failures.push(f.clone()));
    assert!(both >= 3, "only {} stage flops between two partitions; the case does not test the sink first", both);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn local_reach_of_zero_keeps_every_stage_flop_on_the_stage_clock_source() {
    let (_, plan) = run_at_300("branch_reach_zero", resistive(), &["--local-reach", "0"]);
    let (_, source, mut failures) = check_penalties(&plan, 300.0, 100.0);
    let named = plan["clock"]["branches"].as_object().map(|m| m.len()).unwrap_or(0);
    if named > 0 {
        failures.push(format!("clock.branches names {} groups at --local-reach 0: {}", named, plan["clock"]["branches"]));
    }
    for (link, s) in segments(&plan) {
        let (from, to) = (s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
        // two ports of one partition share its branch at any reach
        let one_partition = is_pin(from) && is_pin(to) && inst_of(from) == inst_of(to);
        if !one_partition && s["common_point"] != SOURCE {
            failures.push(format!("{} {} -> {}: common point {} at --local-reach 0", link, from, to, s["common_point"]));
        }
    }
    assert!(source >= 20, "only {} segments", source);
    assert!(failures.is_empty(), "{:#?}", failures);
}

/// Wires with the same path and cells in both plans, by id.
fn same_wires<'a>(a: &'a Value, b: &'a Value) -> Vec<&'a str> {
    let wires = |p: &'a Value| -> BTreeMap<&'a str, &'a Value> {
        let mut m = BTreeMap::new();
        for l in p["links"].as_array().unwrap() {
            for w in l["wires"].as_array().map(|v| v.as_slice()).unwrap_or(&[]) {
                m.insert(w["id"].as_str().unwrap(), w);
            }
        }
        m
    };
    let (wa, wb) = (wires(a), wires(b));
    wa.iter()
        .filter(|(id, w)| wb.get(*id).map(|o| o["path"] == w["path"] && o["cells"] == w["cells"]).unwrap_or(false))
        .map(|(id, _)| *id)
        .collect()
}

#[test]
fn local_latency_sets_the_branch_penalty_and_moves_its_slack() {
    // X from 100 to 40 ps lowers (late - early) X by 6 ps on setup and on hold
    let wide = &plain_300().1;
    let (_, narrow) = run_at_300("branch_local_40", Inputs::unit_case(), &["--local-latency", "40"]);
    let (branch, _, mut failures) = check_penalties(&narrow, 300.0, 40.0);
    assert!(branch >= 3, "only {} branch segments at X = 40", branch);

    let shift = (LATE - EARLY) * (100.0 - 40.0);
    let same = same_wires(wide, &narrow);
    let mut compared = 0;
    for (_, s) in segments(&narrow) {
        let Some(wire) = same.iter().find(|w| **w == s["wire"].as_str().unwrap()) else { continue };
        let before = segments(wide)
            .into_iter()
            .find(|(_, t)| t["wire"] == *wire && t["from"] == s["from"] && t["to"] == s["to"])
            .map(|(_, t)| t.clone())
            .unwrap_or_else(|| panic!("{} {} -> {} missing at X = 100", wire, s["from"], s["to"]));
        let expected = if branch_of(s["common_point"].as_str().unwrap()).is_some() {
            compared += 1;
            shift
        } else {
            0.0
        };
        for key in ["slow_func", "slow_test", "fast_func", "fast_test"] {
            let moved = s["slack_ps"][key].as_f64().unwrap() - before["slack_ps"][key].as_f64().unwrap();
            if (moved - expected).abs() > 0.11 {
                failures.push(format!("{} {} -> {} {}: slack moved {:.2}, expected {:.1}", wire, s["from"], s["to"], key, moved, expected));
            }
        }
    }
    assert!(compared >= 2, "only {} branch segments on wires planned alike at X = 40 and 100", compared);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn local_latency_above_the_planned_latency_is_held_to_it() {
    // X is at most L, so X = 500 at L = 300 leaves the whole of L below a branch as well
    let (_, plan) = run_at_300("branch_local_500", Inputs::unit_case(), &["--local-latency", "500"]);
    let (branch, _, failures) = check_penalties(&plan, 300.0, 500.0);
    assert!(branch >= 3, "only {} branch segments", branch);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn negative_local_reach_or_latency_is_a_usage_error() {
    for option in ["--local-reach", "--local-latency"] {
        let dir = scratch(&format!("branch_negative{}", option.replace('-', "_")));
        let out = dir.join("out");
        std::fs::create_dir_all(&out).unwrap();
        std::fs::write(out.join("plan.json"), "{\"format\": \"earlier\"}\n").unwrap();
        let before = snapshot(&out);
        let mut inputs = Inputs::unit_case();
        inputs.extra = vec![option.into(), "-5".into()];
        let outcome = inputs.run(&out);
        assert_error(&outcome, 2, None, None, &[option]);
        assert_eq!(snapshot(&out), before, "a refused {} changed --out", option);
    }
}
