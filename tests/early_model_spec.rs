mod common;

use busplan::delay::{CornerModel, Pessimism};
use common::*;
use serde_json::Value;
use std::collections::BTreeMap;
use std::path::{Path, PathBuf};
use std::sync::OnceLock;

const LN_2: f64 = std::f64::consts::LN_2;
const LN_9: f64 = 2.1972245773362196;

// model_ps is written to 0.001 ps and slack_ps to 0.1 ps
const MODEL_ROUND: f64 = 0.0011;
const SLACK_ROUND: f64 = 0.1001;

// D pin of both unit stage flops, the stand-in load of a port without a view
const STAND_IN_PIN_FF: f64 = 0.6;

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
fn bad_early_model_value_exits_2_and_leaves_the_output_folder_alone() {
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

// early wire

fn figure(value: &Value, what: &str) -> f64 {
    value.as_f64().unwrap_or_else(|| panic!("{} is {}", what, value))
}

#[derive(Clone, Copy, Debug)]
struct Layer {
    r: f64,
    c: f64,
}

// (horizontal, um) from the driver
fn pieces(wire: &Value) -> Vec<(bool, f64)> {
    let path = wire["path"].as_array().expect("wire has a path");
    let point = |v: &Value| (figure(&v[0], "x") / 1000.0, figure(&v[1], "y") / 1000.0);
    let mut pieces = Vec::new();
    for pair in path.windows(2) {
        let ((x0, y0), (x1, y1)) = (point(&pair[0]), point(&pair[1]));
        assert!(x0 == x1 || y0 == y1, "wire {}: piece {:?} to {:?} is not straight", wire["id"], (x0, y0), (x1, y1));
        if x0 != x1 {
            pieces.push((true, (x1 - x0).abs()));
        } else if y0 != y1 {
            pieces.push((false, (y1 - y0).abs()));
        }
    }
    pieces
}

/// ln 2 of the distributed Elmore delay into the stand-in pin, the early figure of a wire
/// between two ports without views.
fn early_wire(pieces: &[(bool, f64)], horizontal: Layer, vertical: Layer, pin: f64) -> f64 {
    let layer = |h: bool| if h { horizontal } else { vertical };
    let c_total: f64 = pieces.iter().map(|&(h, l)| layer(h).c * l).sum::<f64>() + pin;
    let (mut elmore, mut c_before) = (0.0, 0.0);
    for &(h, l) in pieces {
        let (r, c) = (layer(h).r * l, layer(h).c * l);
        elmore += r * (c / 2.0 + (c_total - c_before - c));
        c_before += c;
    }
    LN_2 * elmore
}

fn rc_pair(record: &Value, what: &str) -> [Layer; 2] {
    let pair = |v: &Value| Layer { r: figure(&v[0], what), c: figure(&v[1], what) };
    [pair(&record[0]), pair(&record[1])]
}

fn same_layer(a: Layer, b: Layer) -> bool {
    (a.r - b.r).abs() < 1e-9 && (a.c - b.c).abs() < 1e-9
}

/// The one wire and segment of a closed link without cells.
fn bare_wire(plan: &Value, name: &str) -> (Value, Value) {
    let l = link(plan, name);
    assert_eq!(l["status"], "closed", "{}: {}", name, l["reason"]);
    let wires = l["wires"].as_array().expect("wires");
    let segments = l["segments"].as_array().expect("segments");
    assert_eq!((wires.len(), segments.len()), (1, 1), "{}: one wire and one segment", name);
    assert!(wires[0]["cells"].as_array().map_or(false, |c| c.is_empty()), "{} has cells", name);
    (wires[0].clone(), segments[0].clone())
}

// layers_rc.tcl: M4 0.06, M5 0.05, M6 0.02, M7 0.03 kOhm/um, 0.20 fF/um on M4 and M5 and 0.18 on
// M6 and M7. early.rules at the widest spacing of each table (OVER, UNDER, OVERUNDER), fF/um:
// M4 0.06, 0.05, 0.03; M5 0.06, 0.05, 0.025; M6 0.045, 0.05, 0.055; M7 0.06, 0.04, 0.05; the
// narrowest spacing has less on every layer, and every rules value is under the RC file's
const LAYERS_CEFF: [(&str, [(f64, f64); 2]); 3] =
    [("M4-M7", [(0.02, 0.03), (0.03, 0.025)]), ("M4-M5", [(0.06, 0.03), (0.05, 0.025)]), ("M6-M7", [(0.02, 0.045), (0.03, 0.04)])];

// the pair with the smallest RC product, at the RC file's capacitance
const LAYERS_SHARE: [(&str, [(f64, f64); 2]); 3] =
    [("M4-M7", [(0.02, 0.18), (0.03, 0.18)]), ("M4-M5", [(0.06, 0.20), (0.05, 0.20)]), ("M6-M7", [(0.02, 0.18), (0.03, 0.18)])];

fn layers_run(model: &str, range: &str) -> &'static Value {
    static RUNS: [OnceLock<Value>; 6] = [const { OnceLock::new() }; 6];
    let index = LAYERS_CEFF.iter().position(|(r, _)| *r == range).expect("a range of LAYERS_CEFF") + if model == "ceff" { 3 } else { 0 };
    RUNS[index].get_or_init(|| {
        let inputs = Inputs {
            def: unit("layers.def"),
            bus: unit("layers.bus"),
            rc: unit("layers_rc.tcl"),
            rules: early_case("early.rules"),
            extra: ["--skew", "0", "--layers", range, "--early-model", model].iter().map(|s| s.to_string()).collect(),
            ..Inputs::unit_case()
        };
        inputs.plan(&scratch(&format!("early_spec_layers_{}_{}", model, range.replace('-', "_"))).join("out"))
    })
}

#[test]
fn ceff_early_wire_takes_the_least_resistance_and_isolated_capacitance_of_each_direction() {
    let mut failures = Vec::new();
    for (model, table) in [("ceff", LAYERS_CEFF), ("share", LAYERS_SHARE)] {
        for (range, [horizontal, vertical]) in table {
            let plan = layers_run(model, range);
            for name in ["h", "v", "b"] {
                let (wire, _) = bare_wire(plan, name);
                let [got_h, got_v] = rc_pair(&wire["ends"]["rc_early"], "rc_early");
                let want_h = Layer { r: horizontal.0, c: horizontal.1 };
                let want_v = Layer { r: vertical.0, c: vertical.1 };
                if !same_layer(got_h, want_h) || !same_layer(got_v, want_v) {
                    failures.push(format!("{} {} {}: rc_early {:?} {:?}, expected {:?} {:?}", model, range, name, got_h, got_v, want_h, want_v));
                }
            }
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn ceff_early_figure_of_a_bare_wire_is_its_elmore_delay_on_the_early_wire() {
    let mut failures = Vec::new();
    for (model, table) in [("ceff", LAYERS_CEFF), ("share", LAYERS_SHARE)] {
        for (range, [horizontal, vertical]) in table {
            let plan = layers_run(model, range);
            for name in ["h", "v", "b"] {
                let (wire, segment) = bare_wire(plan, name);
                let want = early_wire(&pieces(&wire), Layer { r: horizontal.0, c: horizontal.1 }, Layer { r: vertical.0, c: vertical.1 }, STAND_IN_PIN_FF);
                let got = figure(&segment["model_ps"]["early"], "model_ps.early");
                if (got - want).abs() > MODEL_ROUND {
                    failures.push(format!("{} {} {}: early {} ps, by hand {:.4}", model, range, name, got, want));
                }
            }
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn ceff_port_load_is_the_low_end_of_the_stand_in_pin_range() {
    let dir = scratch("early_spec_pin_range");
    let pin = "    pin (D) {\n      direction : input ;\n      capacitance : 0.6 ;\n";
    let ranged = "    pin (D) {\n      direction : input ;\n      capacitance : 0.6 ;\n      rise_capacitance : 0.5 ;\n      fall_capacitance : 0.55 ;\n      rise_capacitance_range (0.3, 0.5) ;\n      fall_capacitance_range (0.25, 0.55) ;\n";
    assert_eq!(read(&unit("unit_fast.lib")).matches(pin).count(), 2, "unit_fast.lib has two D pins of 0.6 fF");
    let mut inputs = line_case(&["--early-model", "ceff"]);
    inputs.lib_fast = vec![variant(&dir, "unit_fast.lib", "unit_fast.lib", &[(pin, ranged)])];
    let plan = inputs.plan(&dir.join("out"));

    // line_rc.tcl has 0.03 kOhm/um on every layer and unit.rules 0.04 fF/um of least isolated
    // C on every layer, so the wire is uniform whatever its stubs run on
    let (_, segment) = bare_wire(&plan, "c");
    let length = figure(&link(&plan, "c")["length_um"], "length_um");
    let by_hand = |pin: f64| LN_2 * 0.03 * length * (0.04 * length / 2.0 + pin);
    let got = figure(&segment["model_ps"]["early"], "model_ps.early");
    assert!((got - by_hand(0.25)).abs() < MODEL_ROUND, "early {} ps, by hand at 0.25 fF {:.4} ps (at 0.6 fF {:.4})", got, by_hand(0.25), by_hand(0.6));
}

// late side

fn without_early(ends: &Value) -> Value {
    let mut ends = ends.clone();
    ends.as_object_mut().expect("ends is an object").remove("rc_early");
    ends
}

/// Segments by their chain: wire, registers, path between them with its cells, and the wire's
/// ends other than the early wire.
fn chains(plan: &Value) -> BTreeMap<String, Value> {
    let mut out = BTreeMap::new();
    for link in links(plan) {
        let wires: BTreeMap<&str, &Value> = link["wires"].as_array().map(|w| w.iter().map(|w| (w["id"].as_str().unwrap_or(""), w)).collect()).unwrap_or_default();
        for segment in link["segments"].as_array().into_iter().flatten() {
            let wire = wires[segment["wire"].as_str().expect("segment names its wire")];
            let model = &segment["model_ps"];
            let from = figure(&model["from_point"], "from_point") as usize;
            let to = figure(&model["to_point"], "to_point") as usize;
            let path = wire["path"].as_array().expect("path");
            let cells: Vec<&Value> =
                wire["cells"].as_array().into_iter().flatten().filter(|c| (from..=to).contains(&(c["point"].as_f64().unwrap_or(-1.0) as usize))).collect();
            let key = serde_json::json!([segment["wire"], segment["from"], segment["to"], &path[from..=to.min(path.len() - 1)], cells, without_early(&wire["ends"])]);
            out.insert(key.to_string(), segment.clone());
        }
    }
    out
}

fn compare_late(what: &str, share: &Value, ceff: &Value, failures: &mut Vec<String>) -> usize {
    let (share, ceff) = (chains(share), chains(ceff));
    let mut compared = 0;
    for (key, segment) in &ceff {
        let Some(other) = share.get(key) else { continue };
        compared += 1;
        let name = format!("{} {} {} -> {}", what, segment["wire"], segment["from"], segment["to"]);
        for field in ["late", "setup"] {
            let (a, b) = (figure(&segment["model_ps"][field], field), figure(&other["model_ps"][field], field));
            if (a - b).abs() > MODEL_ROUND {
                failures.push(format!("{}: {} {} under ceff, {} under share", name, field, a, b));
            }
        }
        for mode in ["slow_func", "slow_test"] {
            if segment["slack_ps"][mode] != other["slack_ps"][mode] {
                failures.push(format!("{}: {} slack {} under ceff, {} under share", name, mode, segment["slack_ps"][mode], other["slack_ps"][mode]));
            }
        }
    }
    compared
}

#[test]
fn late_side_of_a_bare_wire_does_not_change_with_the_early_model() {
    let mut failures = Vec::new();
    let mut plans = vec![("line".to_string(), &line_share().1, &line_ceff().1)];
    for (range, _) in LAYERS_CEFF {
        plans.push((format!("layers {}", range), layers_run("share", range), layers_run("ceff", range)));
    }
    for (what, share, ceff) in plans {
        for field in ["length_um", "bends", "corridor", "layers", "stages", "repeaters"] {
            for l in links(share) {
                let other = link(ceff, name_of(l));
                if l[field] != other[field] {
                    failures.push(format!("{} {}: {} {} under share, {} under ceff", what, name_of(l), field, l[field], other[field]));
                }
            }
        }
        let compared = compare_late(&what, share, ceff, &mut failures);
        if compared != chains(share).len() || compared == 0 {
            failures.push(format!("{}: {} of {} chains in both plans", what, compared, chains(share).len()));
        }

        // hold slack moves with the early data figure times the early derate
        for l in links(share) {
            let (_, segment_share) = bare_wire(share, name_of(l));
            let (_, segment_ceff) = bare_wire(ceff, name_of(l));
            let moved = 0.95 * (figure(&segment_share["model_ps"]["early"], "early") - figure(&segment_ceff["model_ps"]["early"], "early"));
            for mode in ["fast_func", "fast_test"] {
                let drop = figure(&segment_share["slack_ps"][mode], mode) - figure(&segment_ceff["slack_ps"][mode], mode);
                if (drop - moved).abs() > SLACK_ROUND {
                    failures.push(format!("{} {}: {} slack drops {:.1} ps under ceff, 0.95 x the early figures gives {:.3}", what, name_of(l), mode, drop, moved));
                }
            }
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

fn unit_run(model: &str) -> &'static Value {
    static SHARE: OnceLock<Value> = OnceLock::new();
    static CEFF: OnceLock<Value> = OnceLock::new();
    let cell = if model == "ceff" { &CEFF } else { &SHARE };
    cell.get_or_init(|| {
        let mut inputs = Inputs::unit_case();
        inputs.extra = vec!["--early-model".into(), model.into()];
        inputs.plan(&scratch(&format!("early_spec_unit_{}", model)).join("out"))
    })
}

#[test]
fn late_side_of_a_staged_chain_does_not_change_with_the_early_model() {
    let (share, ceff) = (unit_run("share"), unit_run("ceff"));
    let mut failures = Vec::new();
    let compared = compare_late("unit", share, ceff, &mut failures);
    assert!(failures.is_empty(), "{:#?}", failures);
    let staged = chains(ceff).keys().filter(|k| k.contains("\"master\"")).count();
    assert!(compared >= 10 && staged >= 1, "unit case: {} chains in both plans, {} of them with cells, so the case tests little", compared, staged);
}

#[test]
fn early_model_does_not_depend_on_the_stage_model() {
    let (_, default) = line_ceff();
    let (_, bound) = line_run("line_ceff_bound", &["--early-model", "ceff", "--stage-model", "bound"]);
    let (_, a) = bare_wire(default, "c");
    let (_, b) = bare_wire(&bound, "c");
    assert_eq!(a["model_ps"]["early"], b["model_ps"]["early"], "early figure under --stage-model ceff and bound");
    for mode in ["fast_func", "fast_test"] {
        assert_eq!(a["slack_ps"][mode], b["slack_ps"][mode], "{} slack under --stage-model ceff and bound", mode);
    }
    assert_ne!(a["model_ps"]["late"], b["model_ps"]["late"], "the stage models time the line alike, so this tests nothing");
}
