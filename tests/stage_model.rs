mod common;

use busplan::delay::{effective_capacitance, pi_model, ramp_through_pole, RAMP_SHARE};
use common::*;
use serde_json::Value;
use std::collections::BTreeMap;
use std::path::{Path, PathBuf};
use std::sync::OnceLock;

const LN_9: f64 = 2.1972245773362196;

// model_ps is written to 0.001 ps, and both plans round
const MODEL_ROUND: f64 = 0.0011;

// moments of a line

type Series = [f64; 4];

fn multiply(a: &Series, b: &Series) -> Series {
    let mut product = [0.0; 4];
    for i in 0..4 {
        for j in 0..4 - i {
            product[i + j] += a[i] * b[j];
        }
    }
    product
}

/// Admittance seen through a series resistor, y / (1 + r y), to order s^3.
fn through_resistor(y: &Series, r: f64) -> Series {
    let u: Series = [0.0, r * y[1], r * y[2], r * y[3]];
    let u2 = multiply(&u, &u);
    let u3 = multiply(&u2, &u);
    let inverse: Series = [1.0, -u[1] + u2[1] - u3[1], -u[2] + u2[2] - u3[2], -u[3] + u2[3] - u3[3]];
    multiply(y, &inverse)
}

/// y1, y2, y3 of a ladder of `sections` trapezoid sections holding `distributed` fF over `r`
/// kOhm, with `far` fF at its end.
fn ladder_moments(r: f64, distributed: f64, far: f64, sections: usize) -> [f64; 3] {
    let (r_step, c_step) = (r / sections as f64, distributed / sections as f64);
    let mut y: Series = [0.0, far + c_step / 2.0, 0.0, 0.0];
    for i in 0..sections {
        y = through_resistor(&y, r_step);
        y[1] += if i + 1 == sections { c_step / 2.0 } else { c_step };
    }
    [y[1], y[2], y[3]]
}

fn closed_form_moments(r: f64, distributed: f64, far: f64) -> [f64; 3] {
    let (d, f) = (distributed, far);
    [
        d + f,
        -r * (d * d / 3.0 + d * f + f * f),
        r * r * (2.0 * d.powi(3) / 15.0 + 2.0 * d * d * f / 3.0 + 4.0 * d * f * f / 3.0 + f.powi(3)),
    ]
}

fn far_share(r: f64, c: f64, elmore: f64, load: f64) -> f64 {
    (2.0 * (elmore / r - load) / c - 1.0).clamp(0.0, 1.0)
}

fn elmore_at_share(r: f64, c: f64, load: f64, share: f64) -> f64 {
    r * (c * (1.0 + share) / 2.0 + load)
}

/// Near C, R and far C from the moments of a fine ladder.
fn expected_pi(r: f64, c: f64, elmore: f64, load: f64) -> (f64, f64, f64) {
    let share = far_share(r, c, elmore, load);
    let [y1, y2, y3] = ladder_moments(r, (1.0 - share) * c, share * c + load, 2000);
    let far = y2 * y2 / y3;
    (y1 - far, -y3 * y3 / y2.powi(3), far)
}

fn close(got: f64, want: f64, scale: f64, tolerance: f64) -> bool {
    got.is_finite() && (got - want).abs() <= tolerance * scale.abs().max(1e-12)
}

#[test]
fn closed_form_moments_match_a_fine_ladder() {
    for (r, distributed, far) in [(1.0, 10.0, 0.0), (0.5, 30.0, 4.0), (2.0, 0.0, 7.0), (0.07, 55.0, 120.0)] {
        let ladder = ladder_moments(r, distributed, far, 2000);
        let closed = closed_form_moments(r, distributed, far);
        for k in 0..3 {
            assert!(
                close(ladder[k], closed[k], closed[k], 1e-5),
                "y{} of r {} C_D {} C_F {}: ladder {:e}, closed form {:e}",
                k + 1,
                r,
                distributed,
                far,
                ladder[k],
                closed[k]
            );
        }
    }
}

// pi model

#[test]
fn pi_model_matches_the_moments_of_its_line() {
    let mut failures = Vec::new();
    let mut cases = Vec::new();
    for (r, c, load) in [(1.2, 40.0, 5.0), (0.3, 80.0, 0.6), (2.5, 12.0, 20.0), (0.05, 150.0, 2.4)] {
        for share in [0.0, 0.15, 0.5, 0.85, 1.0] {
            cases.push((r, c, elmore_at_share(r, c, load, share), load));
        }
        // beyond either end, held to 0 and 1
        cases.push((r, c, 0.6 * elmore_at_share(r, c, load, 0.0), load));
        cases.push((r, c, 1.7 * elmore_at_share(r, c, load, 1.0), load));
    }
    for (r, c, elmore, load) in cases {
        let got = pi_model(r, c, elmore, load);
        let want = expected_pi(r, c, elmore, load);
        let total = c + load;
        let ok = close(got.0, want.0, total, 1e-5) && close(got.1, want.1, r, 1e-5) && close(got.2, want.2, total, 1e-5);
        if !ok {
            failures.push(format!("pi_model({}, {}, {:.4}, {}) = {:?}, expected {:?}", r, c, elmore, load, got, want));
        }
        if !close(got.0 + got.2, total, total, 1e-9) {
            failures.push(format!("pi_model({}, {}, {:.4}, {}): near + far {} is not y1 {}", r, c, elmore, load, got.0 + got.2, total));
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn pi_model_share_is_held_to_its_range() {
    let (r, c, load) = (1.0, 50.0, 4.0);
    let low = pi_model(r, c, elmore_at_share(r, c, load, 0.0), load);
    let high = pi_model(r, c, elmore_at_share(r, c, load, 1.0), load);
    for (what, elmore, want) in [("below", 0.3 * elmore_at_share(r, c, load, 0.0), low), ("above", 3.0 * elmore_at_share(r, c, load, 1.0), high)] {
        let got = pi_model(r, c, elmore, load);
        for (a, b) in [(got.0, want.0), (got.1, want.1), (got.2, want.2)] {
            assert!(close(a, b, b, 1e-9), "Elmore delay {} the line's range: {:?}, expected {:?}", what, got, want);
        }
    }

    // all of C_w at the far end: a lumped R into C_w + C_L
    assert!(close(high.0, 0.0, c + load, 1e-6) && close(high.1, r, r, 1e-6) && close(high.2, c + load, c + load, 1e-6), "q = 1: {:?}", high);
}

#[test]
fn pi_model_without_resistance_is_the_load_at_the_driver() {
    for (c, load) in [(30.0, 4.0), (0.0, 4.0), (30.0, 0.0), (0.0, 0.0)] {
        let (near, r_pi, far) = pi_model(0.0, c, 0.0, load);
        assert!(close(near, c + load, c + load, 1e-12), "r 0, c {}, load {}: near {}", c, load, near);
        assert!(far == 0.0 && r_pi.is_finite(), "r 0, c {}, load {}: far {}, R {}", c, load, far, r_pi);
    }
}

#[test]
fn pi_model_without_wire_capacitance_is_the_pin_load_behind_the_resistance() {
    // with C_w = 0 the share q drops out and the moments give C1 = 0, R_pi = R and C2 = C_L
    for (r, load) in [(1.5, 6.0), (0.2, 0.6)] {
        let (near, r_pi, far) = pi_model(r, 0.0, r * load, load);
        assert!(
            close(near, 0.0, load, 1e-9) && close(r_pi, r, r, 1e-9) && close(far, load, load, 1e-9),
            "r {}, c 0, load {}: pi model ({}, {}, {})",
            r,
            load,
            near,
            r_pi,
            far
        );
    }

    // no capacitance at all
    let (near, r_pi, far) = pi_model(1.0, 0.0, 0.0, 0.0);
    assert!(near == 0.0 && far == 0.0 && r_pi.is_finite(), "r 1, no capacitance: ({}, {}, {})", near, r_pi, far);
}

// effective capacitance

/// Voltage of the far capacitor of a pi model at the end of a unit ramp of `length` ps from the
/// driver, by RK4.
fn far_voltage_at_ramp_end(tau: f64, length: f64) -> f64 {
    let steps = ((length / tau.min(length)) * 2000.0).ceil() as usize;
    let dt = length / steps as f64;
    let slope = |t: f64, v: f64| (t / length - v) / tau;
    let mut v = 0.0;
    for i in 0..steps {
        let t = i as f64 * dt;
        let k1 = slope(t, v);
        let k2 = slope(t + dt / 2.0, v + dt * k1 / 2.0);
        let k3 = slope(t + dt / 2.0, v + dt * k2 / 2.0);
        let k4 = slope(t + dt, v + dt * k3);
        v += dt * (k1 + 2.0 * k2 + 2.0 * k3 + k4) / 6.0;
    }
    v
}

fn doc_effective_capacitance(near: f64, r_pi: f64, far: f64, length: f64) -> f64 {
    let tau = r_pi * far;
    near + far * (1.0 - (tau / length) * (1.0 - (-length / tau).exp()))
}

#[test]
fn effective_capacitance_is_the_charge_of_the_whole_ramp() {
    let mut failures = Vec::new();
    for (near, r_pi, far, length) in [(5.0, 0.8, 30.0, 40.0), (2.0, 2.0, 60.0, 10.0), (10.0, 0.1, 20.0, 100.0), (0.0, 1.0, 12.0, 12.0)] {
        let simulated = near + far * far_voltage_at_ramp_end(r_pi * far, length);
        let formula = doc_effective_capacitance(near, r_pi, far, length);
        assert!(close(formula, simulated, near + far, 1e-7), "reference disagrees: {} against {}", formula, simulated);
        let got = effective_capacitance(near, r_pi, far, length);
        if !close(got, simulated, near + far, 1e-6) {
            failures.push(format!("effective_capacitance({}, {}, {}, {}) = {}, charge of the ramp gives {}", near, r_pi, far, length, got, simulated));
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn effective_capacitance_grows_with_the_ramp_between_its_bounds() {
    let mut failures = Vec::new();
    for (near, r_pi, far) in [(5.0, 0.8, 30.0), (0.5, 3.0, 80.0), (40.0, 0.02, 3.0)] {
        let mut previous = near;
        for step in 0..=60 {
            let length = 1e-2 * 10f64.powf(step as f64 / 10.0);
            let got = effective_capacitance(near, r_pi, far, length);
            if !(got >= near - 1e-9 && got <= near + far + 1e-9) {
                failures.push(format!("({}, {}, {}) at {} ps: {} outside [{}, {}]", near, r_pi, far, length, got, near, near + far));
            }
            // the value at half the ramp is the one that matches the charge at its 50% point
            if !(got >= previous - 1e-9 * (near + far)) {
                failures.push(format!("({}, {}, {}) at {} ps: {} below {} at a shorter ramp", near, r_pi, far, length, got, previous));
            }
            previous = got;
        }
        let short = effective_capacitance(near, r_pi, far, 1e-9);
        let long = effective_capacitance(near, r_pi, far, 1e9);
        if !close(short, near, near + far, 1e-6) || !close(long, near + far, near + far, 1e-6) {
            failures.push(format!("({}, {}, {}): {} for a step, {} for a slow ramp", near, r_pi, far, short, long));
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn effective_capacitance_of_a_pi_model_without_a_pole() {
    for length in [1.0, 25.0, 400.0] {
        let got = effective_capacitance(6.0, 0.0, 20.0, length);
        assert!(close(got, 26.0, 26.0, 1e-12), "R_pi 0 at {} ps: {}", length, got);
        let got = effective_capacitance(6.0, 1.5, 0.0, length);
        assert!(close(got, 6.0, 6.0, 1e-12), "far 0 at {} ps: {}", length, got);
    }
    let (near, r_pi, far) = pi_model(0.0, 30.0, 0.0, 4.0);
    let got = effective_capacitance(near, r_pi, far, 30.0);
    assert!(close(got, 34.0, 34.0, 1e-9), "r 0, c 30, load 4: C_eff {}", got);
}

#[test]
fn effective_capacitance_of_a_line_stays_within_its_load() {
    for (r, c, load, share) in [(1.2, 40.0, 5.0, 0.3), (0.3, 80.0, 0.6, 1.0), (2.5, 12.0, 20.0, 0.0)] {
        let (near, r_pi, far) = pi_model(r, c, elmore_at_share(r, c, load, share), load);
        for length in [1.0, 10.0, 100.0, 1000.0] {
            let got = effective_capacitance(near, r_pi, far, length);
            assert!(got > 0.0 && got <= c + load + 1e-9, "line ({}, {}, {}) at {} ps: C_eff {} against y1 {}", r, c, load, length, got, c + load);
        }
    }
}

// ramp through one pole

/// 50% delay behind the input and 10-90% slew at the output of a ramp of 10-90% slew `slew`
/// through a pole of `tau`, by RK4 steps.
fn simulated_ramp(slew: f64, tau: f64) -> (f64, f64) {
    let length = slew / 0.8;
    let base = tau / 4000.0;
    let dt = if length > 0.0 { length / (length / base).ceil() } else { base };
    let input = |t: f64| if length > 0.0 { (t / length).min(1.0) } else { 1.0 };
    let slope = |t: f64, v: f64| (input(t) - v) / tau;
    let (mut t, mut v) = (0.0, 0.0);
    let mut crossings = [f64::NAN; 3];
    let levels = [0.1, 0.5, 0.9];
    while crossings[2].is_nan() {
        let k1 = slope(t, v);
        let k2 = slope(t + dt / 2.0, v + dt * k1 / 2.0);
        let k3 = slope(t + dt / 2.0, v + dt * k2 / 2.0);
        let k4 = slope(t + dt, v + dt * k3);
        let next = v + dt * (k1 + 2.0 * k2 + 2.0 * k3 + k4) / 6.0;
        for (crossing, level) in crossings.iter_mut().zip(levels) {
            if crossing.is_nan() && next >= level {
                *crossing = t + dt * (level - v) / (next - v);
            }
        }
        t += dt;
        v = next;
    }
    (crossings[1] - length / 2.0, crossings[2] - crossings[0])
}

#[test]
fn ramp_share_is_that_of_a_linear_ramp() {
    assert_eq!(RAMP_SHARE, 0.8);
}

#[test]
fn ramp_through_pole_matches_a_simulated_pole() {
    let mut failures = Vec::new();
    for slew in [2.0, 20.0, 60.0, 150.0] {
        for tau in [1.0, 10.0, 40.0, 200.0] {
            let want = simulated_ramp(slew, tau);
            let got = ramp_through_pole(slew, tau);
            let scale = slew / 0.8 + tau;
            if !close(got.0, want.0, scale, 2e-5) || !close(got.1, want.1, scale, 2e-5) {
                failures.push(format!("ramp_through_pole({}, {}) = {:?}, simulated {:?}", slew, tau, got, want));
            }
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn ramp_through_pole_stays_within_the_pole_bounds() {
    let mut failures = Vec::new();
    for slew_step in 0..=40 {
        let slew = 0.1 * 10f64.powf(slew_step as f64 / 10.0);
        for tau_step in 0..=40 {
            let tau = 0.1 * 10f64.powf(tau_step as f64 / 10.0);
            let (delay, load_slew) = ramp_through_pole(slew, tau);
            let slack = 1e-9 * (slew + tau);
            if !(delay >= std::f64::consts::LN_2 * tau - slack && delay <= tau + slack) {
                failures.push(format!("slew {:.3}, tau {:.3}: delay {} outside [ln 2 tau, tau]", slew, tau, delay));
            }
            if !(load_slew <= slew + LN_9 * tau + slack) {
                failures.push(format!("slew {:.3}, tau {:.3}: load slew {} above s + ln 9 tau {}", slew, tau, load_slew, slew + LN_9 * tau));
            }
        }
    }
    assert!(failures.is_empty(), "{} of 1681 points: {:#?}", failures.len(), &failures[..failures.len().min(10)]);
}

#[test]
fn ramp_through_pole_limits() {
    let mut failures = Vec::new();
    let mut check = |what: &str, got: (f64, f64), want: (f64, f64), scale: f64, tolerance: f64| {
        if !close(got.0, want.0, scale, tolerance) || !close(got.1, want.1, scale, tolerance) {
            failures.push(format!("{}: {:?}, expected {:?}", what, got, want));
        }
    };
    for tau in [1.0, 25.0] {
        let step = (std::f64::consts::LN_2 * tau, LN_9 * tau);
        check(&format!("step through tau {}", tau), ramp_through_pole(0.0, tau), step, tau, 1e-9);
        check(&format!("near step through tau {}", tau), ramp_through_pole(1e-7 * tau, tau), step, tau, 1e-5);
    }
    for slew in [1.0, 60.0] {
        check(&format!("slew {} without a pole", slew), ramp_through_pole(slew, 0.0), (0.0, slew), slew, 1e-9);
        check(&format!("slew {} through a tiny pole", slew), ramp_through_pole(slew, 1e-7 * slew), (0.0, slew), slew, 1e-5);
    }
    check("step without a pole", ramp_through_pole(0.0, 0.0), (0.0, 0.0), 1.0, 1e-12);
    assert!(failures.is_empty(), "{:#?}", failures);
}

// plans of both stage models

fn unit_run(model: &str) -> &'static (PathBuf, Value) {
    static CEFF: OnceLock<(PathBuf, Value)> = OnceLock::new();
    static BOUND: OnceLock<(PathBuf, Value)> = OnceLock::new();
    let cell = if model == "ceff" { &CEFF } else { &BOUND };
    cell.get_or_init(|| {
        let out = scratch(&format!("stage_model_unit_{}", model)).join("out");
        let mut inputs = Inputs::unit_case();
        // the ceff run takes the default, so the default is what gets recorded
        if model != "ceff" {
            inputs.extra = vec!["--stage-model".into(), model.into()];
        }
        let plan = inputs.plan(&out);
        (out, plan)
    })
}

fn views(name: &str) -> String {
    format!("{}/tests/cases/views/{}", env!("CARGO_MANIFEST_DIR"), name)
}

/// Two tiles facing each other with no rows, so neither model adds a cell.
fn pair_case() -> Inputs {
    let mut inputs = Inputs { def: views("pair.def"), bus: views("pair.bus"), rc: unit("line_rc.tcl"), ..Inputs::unit_case() };
    inputs.lib_slow.push(views("tile_view_slow.lib"));
    inputs.lib_fast.push(views("tile_view_fast.lib"));
    inputs
}

fn pair_run(name: &str, extra: &[&str]) -> (PathBuf, Value) {
    let out = scratch(&format!("stage_model_pair_{}", name)).join("out");
    let mut inputs = pair_case();
    inputs.extra.extend(extra.iter().map(|s| s.to_string()));
    let plan = inputs.plan(&out);
    (out, plan)
}

fn links(plan: &Value) -> &Vec<Value> {
    plan["links"].as_array().expect("links is a list")
}

fn name_of(link: &Value) -> &str {
    link["name"].as_str().unwrap_or("?")
}

/// Segments by their chain: wire, registers, path between them with its cells, and the wire's
/// ends. Two plans that agree on the key time the same cells on the same wire.
fn chains(plan: &Value) -> BTreeMap<String, Value> {
    let mut out = BTreeMap::new();
    for link in links(plan) {
        let wires: BTreeMap<&str, &Value> = link["wires"]
            .as_array()
            .map(|w| w.iter().map(|w| (w["id"].as_str().unwrap_or(""), w)).collect())
            .unwrap_or_default();
        for segment in link["segments"].as_array().into_iter().flatten() {
            let wire = wires[segment["wire"].as_str().expect("segment names its wire")];
            let model = &segment["model_ps"];
            let from = model["from_point"].as_f64().expect("from_point") as usize;
            let to = model["to_point"].as_f64().expect("to_point") as usize;
            let path = wire["path"].as_array().expect("path");
            let cells: Vec<&Value> = wire["cells"]
                .as_array()
                .into_iter()
                .flatten()
                .filter(|c| (from..=to).contains(&(c["point"].as_f64().unwrap_or(-1.0) as usize)))
                .collect();
            let key = serde_json::json!([segment["wire"], segment["from"], segment["to"], &path[from..=to.min(path.len() - 1)], cells, wire["ends"]]);
            out.insert(key.to_string(), segment.clone());
        }
    }
    out
}

/// The unit libraries' delay and slew grow with input slew and load, and setup with data slew,
/// which the chain comparison needs.
fn unit_tables_are_monotone(name: &str) {
    let mut timing_type = String::new();
    for line in read(&unit(name)).lines() {
        if let Some(rest) = line.trim().strip_prefix("timing_type :") {
            timing_type = rest.trim().trim_end_matches(';').trim().to_string();
        }
        let Some(start) = line.find("values (") else { continue };
        let rows: Vec<Vec<f64>> = line[start..]
            .split('"')
            .skip(1)
            .step_by(2)
            .map(|row| row.split(',').map(|v| v.trim().parse().unwrap()).collect())
            .collect();
        let across = matches!(timing_type.as_str(), "combinational" | "rising_edge");
        let down = across || timing_type == "setup_rising";
        for (i, row) in rows.iter().enumerate() {
            for (j, value) in row.iter().enumerate() {
                assert!(!across || j == 0 || *value >= row[j - 1], "{}: {} falls along index_2", name, line.trim());
                assert!(!down || i == 0 || *value >= rows[i - 1][j], "{}: {} falls along index_1", name, line.trim());
            }
        }
    }
}

#[test]
fn default_stage_model_is_ceff_and_plan_json_records_it() {
    assert_eq!(unit_run("ceff").1["options"]["stage_model"], "ceff");
    assert_eq!(unit_run("bound").1["options"]["stage_model"], "bound");

    let (_, default) = pair_run("default", &[]);
    let (_, given) = pair_run("given_ceff", &["--stage-model", "ceff"]);
    let (_, bound) = pair_run("given_bound", &["--stage-model", "bound"]);
    assert_eq!(given["options"]["stage_model"], "ceff");
    assert_eq!(bound["options"]["stage_model"], "bound");
    assert_eq!(chains(&given), chains(&default), "--stage-model ceff plans other than the default");
    assert_ne!(chains(&bound), chains(&default), "the pair case times alike under both models, so it tests nothing");
}

#[test]
fn unknown_stage_model_is_a_usage_error() {
    for value in ["foo", "CEFF", "", "ceff,bound"] {
        let out = scratch(&format!("stage_model_refused_{}", value.replace(|c: char| !c.is_ascii_alphanumeric(), "_"))).join("out");
        std::fs::create_dir_all(&out).unwrap();
        write(&out, "notes.txt", "kept\n");
        let before = snapshot(&out);
        let mut inputs = Inputs::unit_case();
        inputs.extra = vec!["--stage-model".into(), value.into()];
        let outcome = inputs.run(&out);
        assert_error(&outcome, 2, None, None, &["stage-model"]);
        assert_eq!(snapshot(&out), before, "--stage-model {:?} touched the output folder", value);
    }
}

fn compare_chains(what: &str, ceff: &Value, bound: &Value) -> (usize, usize) {
    let (ceff, bound) = (chains(ceff), chains(bound));
    let mut failures = Vec::new();
    let (mut compared, mut faster) = (0, 0);
    for (key, segment) in &ceff {
        let Some(other) = bound.get(key) else { continue };
        compared += 1;
        let figure = |s: &Value, name: &str| s["model_ps"][name].as_f64().unwrap_or(f64::NAN);
        let name = format!("{} {} -> {}", segment["wire"], segment["from"], segment["to"]);
        let (late, late_bound) = (figure(segment, "late"), figure(other, "late"));
        if !(late <= late_bound + MODEL_ROUND) {
            failures.push(format!("{}: late {} under ceff, {} under bound", name, late, late_bound));
        }
        if late < late_bound - MODEL_ROUND {
            faster += 1;
        }
        if !(figure(segment, "setup") <= figure(other, "setup") + MODEL_ROUND) {
            failures.push(format!("{}: setup {} under ceff, {} under bound", name, figure(segment, "setup"), figure(other, "setup")));
        }
        for field in ["early", "hold"] {
            if !((figure(segment, field) - figure(other, field)).abs() <= MODEL_ROUND) {
                failures.push(format!("{}: {} {} under ceff, {} under bound", name, field, figure(segment, field), figure(other, field)));
            }
        }
    }
    assert!(failures.is_empty(), "{}: {:#?}", what, failures);
    (compared, faster)
}

#[test]
fn ceff_segment_is_never_later_than_bound_on_the_same_chain() {
    unit_tables_are_monotone("unit_slow.lib");
    let (compared, faster) = compare_chains("unit case", &unit_run("ceff").1, &unit_run("bound").1);
    assert!(compared >= 5 && faster >= 1, "unit case: {} chains in both plans, {} faster under ceff", compared, faster);

    let (_, ceff) = pair_run("chain_ceff", &[]);
    let (_, bound) = pair_run("chain_bound", &["--stage-model", "bound"]);
    let (compared, faster) = compare_chains("pair case", &ceff, &bound);
    assert!(compared == chains(&bound).len() && faster >= 1, "pair case: {} of {} chains, {} faster", compared, chains(&bound).len(), faster);
}

#[test]
fn ceff_finds_a_window_wherever_bound_closes() {
    unit_tables_are_monotone("unit_slow.lib");
    let (ceff, bound) = (&unit_run("ceff").1, &unit_run("bound").1);
    let mut failures = Vec::new();
    for link in links(ceff) {
        let name = name_of(link);
        let reason = link["reason"].as_str().unwrap_or("");
        let words: Vec<&str> = reason.split_whitespace().collect();
        if words.windows(2).any(|w| matches!(w[0].to_lowercase().as_str(), "inf" | "-inf" | "nan") && w[1] == "ps") {
            failures.push(format!("{}: a figure of the reason is not finite: {}", name, reason));
        }
        let other = link_of(bound, name);
        if link["status"] == "open" && other["status"] == "closed" && reason.contains("no window") {
            failures.push(format!("{}: closed under bound with {} stages, open under ceff: {}", name, other["stages"], reason));
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

fn link_of<'a>(plan: &'a Value, name: &str) -> &'a Value {
    links(plan).iter().find(|l| name_of(l) == name).unwrap_or_else(|| panic!("plan has no link {}", name))
}

#[test]
fn ceff_plan_figures_are_finite() {
    let mut failures = Vec::new();
    for link in links(&unit_run("ceff").1) {
        for segment in link["segments"].as_array().into_iter().flatten() {
            for field in ["late", "early", "setup", "hold"] {
                if !segment["model_ps"][field].is_number() {
                    failures.push(format!("{} {}: model_ps {} is {}", name_of(link), segment["from"], field, segment["model_ps"][field]));
                }
            }
        }
    }
    assert!(failures.is_empty(), "{:#?}", failures);
}

// reuse

fn without_stage_model(plan: &Value, name: &str) -> PathBuf {
    let mut plan = plan.clone();
    plan["options"].as_object_mut().expect("options is an object").remove("stage_model").expect("options lack stage_model");
    PathBuf::from(write(&scratch(name), "plan.json", &serde_json::to_string_pretty(&plan).unwrap()))
}

fn reused(inputs: &Inputs, name: &str, previous: &Path, extra: &[&str]) -> Value {
    let mut inputs = inputs.clone();
    inputs.extra.extend(extra.iter().map(|s| s.to_string()));
    inputs.extra.extend(["--previous".to_string(), previous.to_string_lossy().into_owned()]);
    inputs.plan(&scratch(name).join("out"))
}

fn kept(plan: &Value) -> Vec<&str> {
    links(plan).iter().filter(|l| l["status"] == "kept").map(name_of).collect()
}

#[test]
fn older_pair_plan_without_stage_model_counts_as_bound() {
    let (out, bound) = pair_run("reuse_bound", &["--stage-model", "bound"]);
    let (ceff_out, ceff) = pair_run("reuse_ceff", &[]);
    for plan in [&bound, &ceff] {
        assert!(links(plan).iter().all(|l| l["status"] == "closed"), "a pair link is not closed, so the case tests nothing");
    }
    let everything: Vec<&str> = links(&bound).iter().map(name_of).collect();
    let older = without_stage_model(&bound, "stage_model_pair_older");
    let case = pair_case();
    let mut failures = Vec::new();
    let mut expect = |what: &str, plan: Value, want: &[&str]| {
        let got: Vec<String> = kept(&plan).into_iter().map(str::to_string).collect();
        if got != want {
            failures.push(format!("{}: kept {:?}, expected {:?}", what, got, want));
        }
    };
    expect("older plan under the default", reused(&case, "stage_model_pair_older_default", &older, &[]), &[]);
    expect("older plan under ceff", reused(&case, "stage_model_pair_older_ceff", &older, &["--stage-model", "ceff"]), &[]);
    expect("older plan under bound", reused(&case, "stage_model_pair_older_bound", &older, &["--stage-model", "bound"]), &everything);
    expect("bound plan under the default", reused(&case, "stage_model_pair_bound_default", &out.join("plan.json"), &[]), &[]);
    expect("ceff plan under the default", reused(&case, "stage_model_pair_ceff_default", &ceff_out.join("plan.json"), &[]), &everything);
    expect("ceff plan under bound", reused(&case, "stage_model_pair_ceff_bound", &ceff_out.join("plan.json"), &["--stage-model", "bound"]), &[]);
    assert!(failures.is_empty(), "{:#?}", failures);
}

#[test]
fn older_unit_plan_without_stage_model_is_kept_only_under_bound() {
    let (_, bound) = unit_run("bound");
    let closed: Vec<&str> = links(bound).iter().filter(|l| l["status"] == "closed").map(name_of).collect();
    assert!(!closed.is_empty(), "no link of the bound plan is closed, so the case tests nothing");
    let older = without_stage_model(bound, "stage_model_unit_older");
    let case = Inputs::unit_case();

    let again = reused(&case, "stage_model_unit_older_bound", &older, &["--stage-model", "bound"]);
    assert_eq!(again["options"]["stage_model"], "bound");
    assert_eq!(kept(&again), closed, "older plan under bound");

    let again = reused(&case, "stage_model_unit_older_default", &older, &[]);
    assert_eq!(again["options"]["stage_model"], "ceff");
    assert!(kept(&again).is_empty(), "older plan under the default keeps {:?}", kept(&again));
}
