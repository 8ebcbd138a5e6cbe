mod common;

use busplan::delay::{CornerModel, Pessimism};
use common::*;
use serde_json::Value;
use std::path::{Path, PathBuf};
use std::sync::OnceLock;

const LN_2: f64 = std::f64::consts::LN_2;
const LN_9: f64 = 2.1972245773362196;

fn early_case(name: &str) -> String {
    format!("{}/tests/cases/early_model/{}", env!("CARGO_MANIFEST_DIR"), name)
}

// stages of early_fast.lib

fn early_model(ceff: bool) -> CornerModel {
    let library = busplan::liberty::read_files(&[early_case("early_fast.lib")], &[]).expect("early_fast.lib");
    let pessimism = Pessimism { early_ceff: ceff, ..Pessimism::default() };
    CornerModel::build("fast", &library, &["DRV_E", "INV_E", "FF_E"], 20.0, pessimism).expect("corner model")
}

fn cell(model: &CornerModel, name: &str) -> usize {
    model.cell(name).unwrap_or_else(|| panic!("no cell {}", name))
}

/// Least delay and slew over both edges of DRV_E, whose tables are 10 + 0.5 C + 0.1 s (rise)
/// and 8 + 0.6 C + 0.1 s (fall) for delay, 6 + C + 0.2 s and 4 + 1.1 C + 0.2 s for slew.
fn driver_tables(slew: f64, load: f64) -> (f64, f64) {
    let delay = (10.0 + 0.5 * load + 0.1 * slew).min(8.0 + 0.6 * load + 0.1 * slew);
    let output = (6.0 + load + 0.2 * slew).min(4.0 + 1.1 * load + 0.2 * slew);
    (delay, output)
}

/// INV_E: fall delay f(s) + 0.5 C with f 20, 12 and 16 ps at 10, 40 and 80 ps, rise 4 ps
/// later, slew 5 + C, max_transition 60 ps. The least delay over [slew, 60] lies at an end or
/// at the bend at 40 ps.
fn inverter_tables(slew: f64, load: f64) -> (f64, f64) {
    let fall = |s: f64| if s <= 40.0 { 20.0 - 8.0 * (s - 10.0) / 30.0 } else { 12.0 + 4.0 * (s - 40.0) / 40.0 };
    let mut points = vec![slew, 60.0];
    if slew < 40.0 {
        points.push(40.0);
    }
    let least = points.iter().map(|&s| fall(s)).fold(f64::INFINITY, f64::min);
    (least + 0.5 * load, 5.0 + load)
}

struct Expected {
    near: f64,
    effective: f64,
    delay: f64,
    load_slew: f64,
}

/// The early ceff stage as the manual gives it (Delay model, steps 2 to 5 of the early model),
/// for a line of `r` kOhm and `c` fF into `load` fF with its distributed Elmore delay.
fn by_the_manual(tables: fn(f64, f64) -> (f64, f64), slew: f64, r: f64, c: f64, load: f64) -> Expected {
    let elmore = r * (c / 2.0 + load);
    let total = c + load;
    let (near, effective) = if r == 0.0 || total == 0.0 {
        (total, total)
    } else {
        let share = if c > 0.0 { (2.0 * (elmore / r - load) / c - 1.0).clamp(0.0, 1.0) } else { 1.0 };
        let (distributed, far) = ((1.0 - share) * c, share * c + load);
        let y1 = distributed + far;
        let y2 = -r * (distributed.powi(2) / 3.0 + distributed * far + far.powi(2));
        let y3 = r * r * (2.0 * distributed.powi(3) / 15.0 + 2.0 * distributed.powi(2) * far / 3.0 + 4.0 * distributed * far.powi(2) / 3.0 + far.powi(3));
        let c2 = y2 * y2 / y3;
        let r_pi = -y3 * y3 / y2.powi(3);
        let c1 = y1 - c2;
        let ramp = tables(slew, c1).1 / 0.8;
        let tau = r_pi * c2;
        (c1, c1 + c2 * (1.0 - (2.0 * tau / ramp) * (1.0 - (-ramp / (2.0 * tau)).exp())))
    };
    let (cell_delay, driver_slew) = tables(slew, effective);
    Expected { near, effective, delay: cell_delay + LN_2 * elmore, load_slew: driver_slew.max(LN_9 * elmore) }
}

fn stage(model: &CornerModel, name: &str, slew: f64, r: f64, c: f64, load: f64) -> (f64, f64) {
    model.stage_early(cell(model, name), slew, c, r, r * (c / 2.0 + load), load)
}

#[test]
fn reference_stage_figures_by_hand() {
    // no wire: the pin load at the driver, fall edge 8 + 0.6 x 5 + 0.1 x 20
    let bare = by_the_manual(driver_tables, 20.0, 0.0, 0.0, 5.0);
    assert!((bare.effective - 5.0).abs() < 1e-9 && (bare.delay - 13.0).abs() < 1e-9 && (bare.load_slew - 13.5).abs() < 1e-9, "{} fF, {} ps, {} ps", bare.effective, bare.delay, bare.load_slew);

    // 1 kOhm, 10 fF into 2 fF: q = 0, C1 = 1.978 fF, C_eff = 5.951 fF, D = 7 ps
    let line = by_the_manual(driver_tables, 20.0, 1.0, 10.0, 2.0);
    assert!((line.near - 1.9783).abs() < 1e-4 && (line.effective - 5.9512).abs() < 1e-4, "C1 {}, C_eff {}", line.near, line.effective);
    assert!((line.delay - 18.4227).abs() < 1e-4 && (line.load_slew - LN_9 * 7.0).abs() < 1e-9, "{} ps, {} ps", line.delay, line.load_slew);

    // INV_E from 10 ps: least delay at the bend, f(40) = 12
    let bare = by_the_manual(inverter_tables, 10.0, 0.0, 0.0, 3.0);
    assert!((bare.delay - 13.5).abs() < 1e-9 && (bare.load_slew - 8.0).abs() < 1e-9, "{} ps, {} ps", bare.delay, bare.load_slew);
}

#[test]
fn ceff_pin_load_is_the_low_end_of_the_capacitance_range() {
    let model = early_model(true);
    // DRV_E: capacitance 1.5, rise 1.4, fall 1.6, ranges (1.2, 1.5) and (1.1, 1.7)
    for (name, least) in [("DRV_E", 1.1), ("INV_E", 1.0), ("FF_E", 0.7)] {
        let got = model.cells[cell(&model, name)].input_cap_least;
        assert!((got - least).abs() < 1e-12, "{}: least pin capacitance {} fF, expected {}", name, got, least);
    }
}

#[test]
fn ceff_stage_without_wire_takes_the_table_with_no_factor() {
    let (ceff, share) = (early_model(true), early_model(false));
    let (delay, load_slew) = stage(&ceff, "DRV_E", 20.0, 0.0, 0.0, 5.0);
    assert!((delay - 13.0).abs() < 1e-9, "ceff: {} ps, the fall table gives 13.0 ps", delay);
    assert!((load_slew - 13.5).abs() < 1e-9, "ceff: load slew {} ps, the fall table gives 13.5 ps", load_slew);

    // so without wire ceff lies above share, whose cell delay takes the factor 0.9
    let (delay, _) = stage(&share, "DRV_E", 20.0, 0.0, 0.0, 5.0);
    assert!((delay - 0.9 * 13.0).abs() < 1e-9, "share: {} ps, expected 0.9 x 13.0", delay);
}

#[test]
fn ceff_stage_matches_the_manual() {
    let model = early_model(true);
    let mut failures = Vec::new();
    let cases: [(&str, fn(f64, f64) -> (f64, f64), f64, f64, f64, f64); 6] = [
        ("DRV_E", driver_tables, 20.0, 1.0, 10.0, 2.0),
        ("DRV_E", driver_tables, 20.0, 4.0, 30.0, 1.1),
        ("DRV_E", driver_tables, 60.0, 0.3, 25.0, 6.0),
        ("INV_E", inverter_tables, 10.0, 0.5, 8.0, 1.0),
        ("INV_E", inverter_tables, 50.0, 0.5, 8.0, 1.0),
        ("INV_E", inverter_tables, 10.0, 0.0, 0.0, 3.0),
    ];
    for (name, tables, slew, r, c, load) in cases {
        let want = by_the_manual(tables, slew, r, c, load);
        let (delay, load_slew) = stage(&model, name, slew, r, c, load);
        if (delay - want.delay).abs() > 1e-3 || (load_slew - want.load_slew).abs() > 1e-3 {
            failures.push(format!(
                "{} from {} ps through {} kOhm, {} fF into {} fF: {:.4} ps and load slew {:.4} ps, the manual gives {:.4} and {:.4} (C_eff {:.4} fF)",
                name, slew, r, c, load, delay, load_slew, want.delay, want.load_slew, want.effective
            ));
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn ceff_stage_lies_between_its_near_and_total_capacitance() {
    let model = early_model(true);
    let mut failures = Vec::new();
    for r in [0.05, 0.3, 1.0, 3.0, 10.0] {
        for c in [0.0, 2.0, 15.0, 60.0] {
            for load in [0.5, 4.0, 20.0] {
                let want = by_the_manual(driver_tables, 20.0, r, c, load);
                let elmore = r * (c / 2.0 + load);
                let (delay, load_slew) = stage(&model, "DRV_E", 20.0, r, c, load);
                let low = driver_tables(20.0, want.near).0 + LN_2 * elmore;
                let high = driver_tables(20.0, c + load).0 + LN_2 * elmore;
                let what = format!("{} kOhm, {} fF into {} fF", r, c, load);
                if !(delay >= low - 1e-9 && delay <= high + 1e-9) {
                    failures.push(format!("{}: delay {} outside [{}, {}]", what, delay, low, high));
                }
                if !(load_slew >= LN_9 * elmore - 1e-9 && load_slew >= driver_tables(20.0, want.near).1 - 1e-9) {
                    failures.push(format!("{}: load slew {} under ln 9 x {} or the driver's slew at C1", what, load_slew, elmore));
                }
            }
        }
    }
    assert!(failures.is_empty(), "{} of 60: {:#?}", failures.len(), failures);
}

#[test]
fn ceff_hold_time_is_the_largest_over_the_data_slews() {
    // FF_E hold 8, 5 and 9 ps at 10, 40 and 80 ps of data slew, D max_transition 60 ps
    let model = early_model(true);
    let flop = cell(&model, "FF_E");
    for (slew, hold) in [(10.0, 8.0), (30.0, 7.0), (40.0, 7.0), (50.0, 7.0), (60.0, 7.0)] {
        let got = model.hold_bound(flop, slew);
        assert!((got - hold).abs() < 1e-9, "data slew {} ps: hold {} ps, expected {}", slew, got, hold);
    }
}

// option and plan.json

/// The line case at --skew 0, which leaves its one wire enough hold slack to close under both
/// early models.
fn line_case(extra: &[&str]) -> Inputs {
    let mut inputs = Inputs::line_case();
    inputs.extra = ["--skew", "0"].iter().chain(extra).map(|s| s.to_string()).collect();
    inputs
}

fn line_run(name: &str, extra: &[&str]) -> (PathBuf, Value) {
    let out = scratch(&format!("early_spec_{}", name)).join("out");
    let plan = line_case(extra).plan(&out);
    (out, plan)
}

fn line_share() -> &'static (PathBuf, Value) {
    static RUN: OnceLock<(PathBuf, Value)> = OnceLock::new();
    RUN.get_or_init(|| line_run("line_default", &[]))
}

fn line_ceff() -> &'static (PathBuf, Value) {
    static RUN: OnceLock<(PathBuf, Value)> = OnceLock::new();
    RUN.get_or_init(|| line_run("line_ceff", &["--early-model", "ceff"]))
}

fn links(plan: &Value) -> &Vec<Value> {
    plan["links"].as_array().expect("links is a list")
}

fn name_of(link: &Value) -> &str {
    link["name"].as_str().unwrap_or("?")
}

#[test]
fn early_model_option_is_recorded_in_plan_json() {
    let (default_out, default) = line_share();
    let (_, ceff) = line_ceff();
    let (share_out, share) = line_run("line_share", &["--early-model", "share"]);
    assert_eq!(default["options"]["early_model"], "share");
    assert_eq!(share["options"]["early_model"], "share");
    assert_eq!(ceff["options"]["early_model"], "ceff");
    assert_eq!(read(&share_out.join("plan.json").to_string_lossy()), read(&default_out.join("plan.json").to_string_lossy()), "--early-model share plans other than the default");
    for plan in [default, ceff] {
        assert!(links(plan).iter().all(|l| l["status"] == "closed"), "line case not closed under {}", plan["options"]["early_model"]);
    }
}

#[test]
fn unknown_early_model_is_a_usage_error() {
    for value in ["foo", "CEFF", "Share", "", "share,ceff", "bound"] {
        let out = scratch(&format!("early_spec_refused_{}", value.replace(|c: char| !c.is_ascii_alphanumeric(), "_"))).join("out");
        std::fs::create_dir_all(&out).unwrap();
        write(&out, "plan.json", "{\"format\": \"earlier\"}\n");
        write(&out, "notes.txt", "kept\n");
        let before = snapshot(&out);
        let outcome = line_case(&["--early-model", value]).run(&out);
        assert_error(&outcome, 2, None, None, &["early-model"]);
        assert_eq!(snapshot(&out), before, "--early-model {:?} touched the output folder", value);
    }
}

// reuse

fn without_early_model(plan: &Value, name: &str) -> PathBuf {
    let mut plan = plan.clone();
    plan["options"].as_object_mut().expect("options is an object").remove("early_model").expect("options lack early_model");
    PathBuf::from(write(&scratch(name), "plan.json", &serde_json::to_string_pretty(&plan).unwrap()))
}

fn kept_after(name: &str, previous: &Path, extra: &[&str]) -> Vec<String> {
    let mut all: Vec<&str> = extra.to_vec();
    let previous = previous.to_string_lossy().into_owned();
    all.extend(["--previous", previous.as_str()]);
    let plan = line_case(&all).plan(&scratch(&format!("early_spec_{}", name)).join("out"));
    links(&plan).iter().filter(|l| l["status"] == "kept").map(|l| name_of(l).to_string()).collect()
}

#[test]
fn plan_without_early_model_is_reused_as_share() {
    let (share_out, share) = line_share();
    let (ceff_out, _) = line_ceff();
    let everything: Vec<String> = links(share).iter().map(|l| name_of(l).to_string()).collect();
    let older = without_early_model(share, "early_spec_older");
    let none: Vec<String> = Vec::new();
    let mut failures = Vec::new();
    for (what, previous, extra, want) in [
        ("older plan under the default", &older, &[][..], &everything),
        ("older plan under share", &older, &["--early-model", "share"][..], &everything),
        ("older plan under ceff", &older, &["--early-model", "ceff"][..], &none),
        ("share plan under ceff", &share_out.join("plan.json"), &["--early-model", "ceff"][..], &none),
        ("ceff plan under ceff", &ceff_out.join("plan.json"), &["--early-model", "ceff"][..], &everything),
        ("ceff plan under the default", &ceff_out.join("plan.json"), &[][..], &none),
    ] {
        let got = kept_after(&what.replace(' ', "_"), previous, extra);
        if &got != want {
            failures.push(format!("{}: kept {:?}, expected {:?}", what, got, want));
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}
