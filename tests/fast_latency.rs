mod common;

use common::*;
use serde_json::Value;
use std::path::Path;
use std::sync::OnceLock;

// default derates of the unit SDCs and the default skew allowance
const LATE: f64 = 1.05;
const EARLY: f64 = 0.95;
const SKEW: f64 = 20.0;

// slacks and latencies are written to 0.1 ps
const ROUND: f64 = 0.051;

const SOURCE: &str = "u_root/clk_core_o";
const SDC_LATENCY: &str = "set_clock_latency 30 [get_clocks clk_core]\n";
const TILE_INPUTS: &str = "set_input_delay -max 300 -clock clk $link_inputs\n";

/// Top-level SDCs with the stage clock's latency per mode, or none in a mode given None.
fn with_latency(inputs: &mut Inputs, dir: &Path, func: Option<f64>, test: Option<f64>) {
    let line = |latency: Option<f64>| match latency {
        Some(l) => format!("set_clock_latency {} [get_clocks clk_core]\n", l),
        None => String::new(),
    };
    inputs.sdc = vec![
        ("func".into(), variant(dir, "top_func.sdc", "func.sdc", &[(SDC_LATENCY, &line(func))])),
        ("test".into(), variant(dir, "top_test.sdc", "test.sdc", &[(SDC_LATENCY, &line(test))])),
    ];
}

/// The tile SDC with a hold budget on every link input.
fn with_tile_min(inputs: &mut Inputs, dir: &Path, min: f64) {
    let tile = variant(dir, "tile_unit.sdc", "tile_unit.sdc", &[(TILE_INPUTS, &format!("{}set_input_delay -min {} -clock clk $link_inputs\n", TILE_INPUTS, min))]);
    for (master, file) in inputs.partition_sdc.iter_mut() {
        if master == "tile_unit" {
            *file = tile.clone();
        }
    }
}

struct Run<'a> {
    func: Option<f64>,
    test: Option<f64>,
    tile_min: Option<f64>,
    extra: &'a [&'a str],
}

const DEFAULT_RUN: Run = Run { func: Some(30.0), test: Some(30.0), tile_min: None, extra: &[] };

fn plan_of(name: &str, base: Inputs, run: &Run) -> Value {
    let dir = scratch(name);
    let mut inputs = base;
    with_latency(&mut inputs, &dir, run.func, run.test);
    if let Some(min) = run.tile_min {
        with_tile_min(&mut inputs, &dir, min);
    }
    inputs.extra = run.extra.iter().map(|s| s.to_string()).collect();
    inputs.plan(&dir.join("out"))
}

/// The line case's one wire, which must close with no cell.
fn line_link(name: &str, run: &Run) -> Value {
    let plan = plan_of(name, Inputs::line_case(), run);
    let l = link(&plan, "c").clone();
    assert_eq!(l["status"], "closed", "{}: {}", name, l["reason"]);
    assert_eq!(l["stages"], 0, "{}", name);
    assert_eq!(l["segments"].as_array().map(|s| s.len()), Some(1), "{}: {}", name, l["segments"]);
    l
}

fn slack(l: &Value, key: &str) -> f64 {
    l["slack_ps"][key].as_f64().unwrap_or_else(|| panic!("no {} slack in {}", key, l["slack_ps"]))
}

fn latency(segment: &Value, side: &str, corner: &str) -> f64 {
    let field = format!("{}_latency_ps", side);
    segment[&field][corner].as_f64().unwrap_or_else(|| panic!("segment lacks {}.{}: {}", field, corner, segment))
}

fn only_segment(l: &Value) -> &Value {
    &l["segments"][0]
}

/// Range of L times the estimate ratio when the estimate is known only to 0.1 ps.
fn scaled_range(l: f64, slow: f64, fast: f64) -> (f64, f64) {
    (l * (fast - 0.05) / (slow + 0.05) - ROUND, l * (fast + 0.05) / (slow - 0.05) + ROUND)
}

// estimate runs: no mode sets a latency, so both corners take busplan's own trunk estimate.
// The line case then fails hold by about 12 ps at the tile input, so its tiles get a -40 ps
// hold budget, which leaves the trunk estimate alone.

const LINE_MIN: f64 = -40.0;

fn line_estimate() -> &'static Value {
    static RUN: OnceLock<Value> = OnceLock::new();
    RUN.get_or_init(|| line_link("fastlat_line_estimate", &Run { func: None, test: None, tile_min: Some(LINE_MIN), extra: &[] }))
}

fn unit_estimate() -> &'static Value {
    static RUN: OnceLock<Value> = OnceLock::new();
    RUN.get_or_init(|| plan_of("fastlat_unit_estimate", Inputs::unit_case(), &Run { func: None, test: None, tile_min: None, extra: &[] }))
}

/// Slow and fast estimate, read from the segments anchored at the stage clock's source.
fn estimate_of(plan: &Value) -> (f64, f64) {
    let mut found = None;
    for l in plan["links"].as_array().unwrap() {
        for segment in l["segments"].as_array().into_iter().flatten() {
            if segment["common_point"] != SOURCE {
                continue;
            }
            let pair = (latency(segment, "launch", "slow"), latency(segment, "launch", "fast"));
            for side in ["launch", "capture"] {
                let here = (latency(segment, side, "slow"), latency(segment, side, "fast"));
                assert_eq!(here, *found.get_or_insert(pair), "{} {} latency differs from the other segments: {}", l["name"], side, segment);
            }
        }
    }
    let (slow, fast) = found.expect("no segment anchored at the stage clock's source");
    assert!(fast > 0.0 && fast < slow, "trunk estimate {} ps slow, {} ps fast", slow, fast);
    (slow, fast)
}

#[test]
fn hold_moves_with_the_fast_latency_and_setup_does_not() {
    let a = line_link("fastlat_hold_0", &Run { extra: &["--fast-latency", "0"], ..DEFAULT_RUN });
    let b = line_link("fastlat_hold_30", &Run { extra: &["--fast-latency", "30"], ..DEFAULT_RUN });
    for key in ["slow_func", "slow_test"] {
        let d = slack(&b, key) - slack(&a, key);
        assert!(d.abs() <= 2.0 * ROUND, "{} moved {} ps for 30 ps of fast latency", key, d);
    }
    let expected = -(LATE - EARLY) * 30.0;
    for key in ["fast_func", "fast_test"] {
        let d = slack(&b, key) - slack(&a, key);
        assert!((d - expected).abs() <= 2.0 * ROUND, "{} moved {} ps, expected {}", key, d, expected);
    }

    // the hold penalty is (late - early) x the fast latency + S, the setup one keeps L = 30
    for (l, fast) in [(&a, 0.0), (&b, 30.0)] {
        let penalty = &only_segment(l)["clock_penalty_ps"];
        for key in ["fast_func", "fast_test"] {
            let expected = (LATE - EARLY) * fast + SKEW;
            assert!((penalty[key].as_f64().unwrap() - expected).abs() <= ROUND, "{} penalty {} at fast latency {}", key, penalty[key], fast);
        }
        assert!((penalty["slow_func"].as_f64().unwrap() - ((LATE - EARLY) * 30.0 + SKEW)).abs() <= ROUND, "{}", penalty);
    }
}

#[test]
fn setup_moves_with_the_sdc_latency_and_hold_does_not_at_a_given_fast_latency() {
    let fixed = ["--fast-latency", "20"];
    let a = line_link("fastlat_sdc_30", &Run { extra: &fixed, ..DEFAULT_RUN });
    let b = line_link("fastlat_sdc_50", &Run { func: Some(50.0), test: Some(50.0), extra: &fixed, ..DEFAULT_RUN });
    let expected = -(LATE - EARLY) * 20.0;
    for key in ["slow_func", "slow_test"] {
        let d = slack(&b, key) - slack(&a, key);
        assert!((d - expected).abs() <= 2.0 * ROUND, "{} moved {} ps, expected {}", key, d, expected);
    }
    for key in ["fast_func", "fast_test"] {
        let d = slack(&b, key) - slack(&a, key);
        assert!(d.abs() <= 2.0 * ROUND, "{} moved {} ps with the fast latency held at 20", key, d);
    }
    for (l, slow) in [(&a, 30.0), (&b, 50.0)] {
        for side in ["launch", "capture"] {
            assert_eq!(latency(only_segment(l), side, "slow"), slow, "{}", only_segment(l));
            assert_eq!(latency(only_segment(l), side, "fast"), 20.0, "{}", only_segment(l));
        }
    }
}

#[test]
fn default_fast_latency_is_the_sdc_latency_scaled_by_the_trunk_estimate() {
    let estimate = line_estimate();
    let segment = only_segment(estimate);
    assert_eq!(segment["common_point"], SOURCE, "{}", segment);
    let (slow, fast) = (latency(segment, "launch", "slow"), latency(segment, "launch", "fast"));
    assert!(fast > 0.0 && fast < slow, "trunk estimate {} ps slow, {} ps fast", slow, fast);

    // at L = 300 a ratio of 0.67, or none, is well outside the range that the estimate allows
    let planned = line_link("fastlat_line_300", &Run { func: Some(300.0), test: Some(300.0), tile_min: Some(LINE_MIN), extra: &[] });
    let record = only_segment(&planned);
    let (low, high) = scaled_range(300.0, slow, fast);
    for side in ["launch", "capture"] {
        assert_eq!(latency(record, side, "slow"), 300.0, "{}", record);
        let got = latency(record, side, "fast");
        assert!(got >= low && got <= high, "{} fast latency {} ps, expected 300 x {} / {} ({:.2} to {:.2})", side, got, fast, slow, low, high);
    }

    // from the estimate run, setup pays for the SDC's L and hold for the recorded fast latency
    let fast_300 = latency(record, "launch", "fast");
    let tolerance = 2.0 * ROUND + (LATE - EARLY) * ROUND;
    for (key, moved) in [("slow_func", 300.0 - slow), ("slow_test", 300.0 - slow), ("fast_func", fast_300 - fast), ("fast_test", fast_300 - fast)] {
        let d = slack(&planned, key) - slack(estimate, key);
        let expected = -(LATE - EARLY) * moved;
        assert!((d - expected).abs() <= tolerance, "{} moved {} ps, expected {:.2}", key, d, expected);
    }
}

#[test]
fn default_fast_latency_scales_the_largest_mode_latency() {
    // func sets 300 ps, test 30 ps: L is 300 in both modes, and so is its fast share
    let (slow, fast) = (latency(only_segment(line_estimate()), "launch", "slow"), latency(only_segment(line_estimate()), "launch", "fast"));
    let l = line_link("fastlat_line_300_30", &Run { func: Some(300.0), test: Some(30.0), tile_min: Some(LINE_MIN), extra: &[] });
    let record = only_segment(&l);
    let (low, high) = scaled_range(300.0, slow, fast);
    assert_eq!(latency(record, "launch", "slow"), 300.0, "{}", record);
    let got = latency(record, "launch", "fast");
    assert!(got >= low && got <= high, "fast latency {} ps, expected {:.2} to {:.2}", got, low, high);
    assert!((slack(&l, "fast_func") - slack(&l, "fast_test")).abs() <= ROUND, "{}", l["slack_ps"]);
}

#[test]
fn fast_latency_option_is_not_used_without_an_sdc_latency() {
    let estimate = line_estimate();
    let l = line_link("fastlat_line_estimate_5", &Run { func: None, test: None, tile_min: Some(LINE_MIN), extra: &["--fast-latency", "5"] });
    for side in ["launch", "capture"] {
        for corner in ["slow", "fast"] {
            assert_eq!(
                latency(only_segment(&l), side, corner),
                latency(only_segment(estimate), side, corner),
                "{} {} latency with --fast-latency 5 and no SDC latency",
                side,
                corner
            );
        }
    }
    assert_eq!(l["slack_ps"], estimate["slack_ps"]);
}

#[test]
fn segment_records_carry_the_fast_latency() {
    // L 30, fast latency 25, X 20: a source segment has L at each corner and a branch
    // segment X at both, since X is below both latencies
    let plan = plan_of("fastlat_unit_records", Inputs::unit_case(), &Run { extra: &["--fast-latency", "25", "--local-latency", "20"], ..DEFAULT_RUN });
    let (mut at_source, mut at_branch) = (0, 0);
    let mut failures = Vec::new();
    for l in plan["links"].as_array().unwrap() {
        for segment in l["segments"].as_array().into_iter().flatten() {
            let point = segment["common_point"].as_str().unwrap_or("");
            let (slow, fast) = if point == SOURCE {
                at_source += 1;
                (30.0, 25.0)
            } else if point.ends_with("/clk branch") {
                at_branch += 1;
                (20.0, 20.0)
            } else {
                failures.push(format!("{}: common point {:?}", l["name"], point));
                continue;
            };
            for side in ["launch", "capture"] {
                for (corner, expected) in [("slow", slow), ("fast", fast)] {
                    let got = latency(segment, side, corner);
                    if (got - expected).abs() > ROUND {
                        failures.push(format!("{} {} to {} at {}: {} {} latency {}, expected {}", l["name"], segment["from"], segment["to"], point, side, corner, got, expected));
                    }
                }
            }
            for (key, corner_latency) in [("slow_func", slow), ("slow_test", slow), ("fast_func", fast), ("fast_test", fast)] {
                let expected = (LATE - EARLY) * corner_latency + SKEW;
                let got = segment["clock_penalty_ps"][key].as_f64().unwrap_or(f64::NAN);
                if !((got - expected).abs() <= ROUND) {
                    failures.push(format!("{} {} to {}: {} clock penalty {}, expected {:.2}", l["name"], segment["from"], segment["to"], key, got, expected));
                }
            }
        }
    }
    assert!(at_source >= 5 && at_branch >= 1, "{} segments at the source, {} at a branch", at_source, at_branch);
    assert!(failures.is_empty(), "{} differences:\n{}", failures.len(), failures.join("\n"));
}

#[test]
fn unit_case_segments_take_the_scaled_fast_latency_by_default() {
    let (slow, fast) = estimate_of(unit_estimate());
    let plan = plan_of("fastlat_unit_default", Inputs::unit_case(), &DEFAULT_RUN);
    let (low, high) = scaled_range(30.0, slow, fast);
    let mut count = 0;
    for l in plan["links"].as_array().unwrap() {
        for segment in l["segments"].as_array().into_iter().flatten().filter(|s| s["common_point"] == SOURCE) {
            count += 1;
            for side in ["launch", "capture"] {
                assert_eq!(latency(segment, side, "slow"), 30.0, "{}: {}", l["name"], segment);
                let got = latency(segment, side, "fast");
                assert!(got >= low && got <= high, "{} {} fast latency {}, expected 30 x {} / {} ({:.2} to {:.2})", l["name"], side, got, fast, slow, low, high);
            }
        }
    }
    assert!(count >= 5, "only {} segments at the stage clock's source", count);
}

/// The number that ends `text` before the first `suffix`.
fn number_before(text: &str, suffix: &str) -> f64 {
    let at = text.find(suffix).unwrap_or_else(|| panic!("{:?} not in: {}", suffix, text));
    let head = &text[..at];
    head[head.rfind(' ').map(|i| i + 1).unwrap_or(0)..].parse().unwrap_or_else(|_| panic!("no number before {:?} in: {}", suffix, text))
}

/// The number that follows the first `prefix` in `text`.
fn number_after(text: &str, prefix: &str) -> f64 {
    let start = text.find(prefix).unwrap_or_else(|| panic!("{:?} not in: {}", prefix, text)) + prefix.len();
    let digits: String = text[start..].chars().take_while(|c| c.is_ascii_digit() || *c == '.' || *c == '-').collect();
    digits.trim_end_matches('.').parse().unwrap_or_else(|_| panic!("no number after {:?} in: {}", prefix, text))
}

const NO_SECOND_STAGE: &str = "no partial plan reaches a second stage";

/// Need, allowance and the clock part at slow and fast of a link's no-second-stage clause.
fn second_stage_clause(plan: &Value, name: &str) -> Option<(f64, f64, f64, f64)> {
    let reason = link(plan, name)["reason"].as_str().unwrap_or("");
    let part = &reason[reason.find(NO_SECOND_STAGE)?..];
    let clock = &part[part.find("of which the clock below the common point takes ").unwrap_or_else(|| panic!("no clock part in: {}", part))..];
    Some((
        number_after(part, "needs at least "),
        number_after(part, "allows at most "),
        number_before(clock, " ps at the slow corner"),
        number_before(clock, " ps at the fast corner"),
    ))
}

#[test]
fn no_window_reason_quotes_the_clock_at_both_corners() {
    // L = 1000 in func leaves the root tree's edges between two nodes with no plan past a first
    // stage. Both runs take --local-reach 0, because a stage point within the reach makes the
    // clause quote the local latency X at both corners, which the fast latency does not move.
    // A fast latency of 650 ps still leaves those edges short of hold, where 600 ps closes them.
    let (slow, fast) = estimate_of(unit_estimate());
    let default = plan_of("fastlat_unit_1000", Inputs::unit_case(), &Run { func: Some(1000.0), extra: &["--local-reach", "0"], ..DEFAULT_RUN });
    let given = plan_of("fastlat_unit_1000_650", Inputs::unit_case(), &Run { func: Some(1000.0), extra: &["--local-reach", "0", "--fast-latency", "650"], ..DEFAULT_RUN });

    let (low, high) = scaled_range(1000.0, slow, fast);
    let mut compared = 0;
    for l in default["links"].as_array().unwrap() {
        let name = l["name"].as_str().unwrap();
        let Some((need, allow, clock_slow, clock_fast)) = second_stage_clause(&default, name) else { continue };
        assert!((clock_slow - (LATE - EARLY) * 1000.0).abs() <= ROUND, "{}: slow clock part {}", name, clock_slow);
        let (part_low, part_high) = ((LATE - EARLY) * low - ROUND, (LATE - EARLY) * high + ROUND);
        assert!(clock_fast >= part_low && clock_fast <= part_high, "{}: fast clock part {}, expected {:.2} to {:.2}", name, clock_fast, part_low, part_high);

        let Some((need_650, allow_650, slow_650, fast_650)) = second_stage_clause(&given, name) else { continue };
        compared += 1;
        assert!((slow_650 - (LATE - EARLY) * 1000.0).abs() <= ROUND, "{}: slow clock part {} at --fast-latency 650", name, slow_650);
        assert!((fast_650 - (LATE - EARLY) * 650.0).abs() <= ROUND, "{}: fast clock part {} at --fast-latency 650", name, fast_650);

        // the need grows by the fast clock part over early, the allowance keeps the slow one
        let expected = (clock_fast - fast_650) / EARLY;
        assert!(((need - need_650) - expected).abs() <= 2.0 * ROUND + ROUND / EARLY, "{}: need {} against {} at 650, expected a step of {:.2}", name, need, need_650, expected);
        assert!((allow - allow_650).abs() <= 2.0 * ROUND, "{}: allowance {} against {} at 650", name, allow, allow_650);
    }
    assert!(compared >= 1, "no link has the no-second-stage clause in both runs");
}

#[test]
fn bad_fast_latency_is_a_usage_error() {
    let inputs = Inputs::line_case();
    let mut failures = Vec::new();
    for value in ["-5", "-0.1", "nan", "inf", "-inf", "1e400", "20ps", ""] {
        let dir = scratch("fastlat_bad");
        let out = dir.join("out");
        std::fs::create_dir_all(&out).unwrap();
        write(&out, "notes.txt", "kept\n");
        let before = snapshot(&out);
        let mut args = inputs.args(&out);
        args.splice(1..1, ["--fast-latency".to_string(), value.to_string()]);
        let outcome = busplan(&args);
        if outcome.code != 2 {
            failures.push(format!("--fast-latency {:?}: exit {}, stderr {:?}", value, outcome.code, outcome.stderr));
            continue;
        }
        assert_error(&outcome, 2, None, None, &["fast-latency"]);
        assert_eq!(snapshot(&out), before, "--fast-latency {:?} changed --out", value);

        let fresh = dir.join("fresh");
        let mut args = inputs.args(&fresh);
        args.splice(1..1, ["--fast-latency".to_string(), value.to_string()]);
        assert_eq!(busplan(&args).code, 2);
        assert!(!fresh.exists(), "--fast-latency {:?} created --out", value);
    }
    assert!(failures.is_empty(), "{}", failures.join("\n"));
}
