mod common;

use common::*;
use serde_json::Value;
use std::path::{Path, PathBuf};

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

fn run(inputs: &Inputs, name: &str, extra: &[&str]) -> (PathBuf, Value) {
    let out = scratch(&format!("early_model_{}", name)).join("out");
    let mut inputs = inputs.clone();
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

fn kept(plan: &Value) -> Vec<&str> {
    links(plan).iter().filter(|l| l["status"] == "kept").map(name_of).collect()
}

/// Early wire of every wire record, horizontal and vertical [r, c].
fn early_wires(plan: &Value) -> Vec<Value> {
    links(plan).iter().flat_map(|l| l["wires"].as_array().cloned().unwrap_or_default()).map(|w| w["ends"]["rc_early"].clone()).collect()
}

#[test]
fn default_early_model_is_share_and_plan_json_records_it() {
    let case = Inputs::unit_case();
    let (_, default) = run(&case, "unit_default", &[]);
    let (_, share) = run(&case, "unit_share", &["--early-model", "share"]);
    let (_, ceff) = run(&case, "unit_ceff", &["--early-model", "ceff"]);
    assert_eq!(default["options"]["early_model"], "share");
    assert_eq!(share["options"]["early_model"], "share");
    assert_eq!(ceff["options"]["early_model"], "ceff");
    assert_eq!(default["changes"], share["changes"], "--early-model share plans other than the default");

    // the ceff model's wire is the least resistance and the least isolated capacitance
    let (share_wires, ceff_wires) = (early_wires(&share), early_wires(&ceff));
    assert!(!share_wires.is_empty() && share_wires.iter().all(|w| w.is_array()), "no rc_early in the wire records");
    for (a, b) in share_wires.iter().zip(ceff_wires.iter()) {
        for direction in 0..2 {
            let (r_share, c_share) = (a[direction][0].as_f64().unwrap(), a[direction][1].as_f64().unwrap());
            let (r_ceff, c_ceff) = (b[direction][0].as_f64().unwrap(), b[direction][1].as_f64().unwrap());
            assert!(r_ceff <= r_share && c_ceff <= c_share, "{:?} against {:?}", b, a);
        }
    }
}

#[test]
fn unknown_early_model_is_a_usage_error() {
    for value in ["bound", "CEFF", ""] {
        let out = scratch(&format!("early_model_refused_{}", value.to_lowercase())).join("out");
        std::fs::create_dir_all(&out).unwrap();
        let before = snapshot(&out);
        let mut inputs = Inputs::unit_case();
        inputs.extra = vec!["--early-model".into(), value.into()];
        let outcome = inputs.run(&out);
        assert_error(&outcome, 2, None, None, &["early-model"]);
        assert_eq!(snapshot(&out), before, "--early-model {:?} touched the output folder", value);
    }
}

fn without_early_model(plan: &Value, name: &str) -> PathBuf {
    let mut plan = plan.clone();
    plan["options"].as_object_mut().expect("options is an object").remove("early_model").expect("options lack early_model");
    PathBuf::from(write(&scratch(name), "plan.json", &serde_json::to_string_pretty(&plan).unwrap()))
}

fn reused(name: &str, previous: &Path, extra: &[&str]) -> Value {
    let previous = previous.to_string_lossy().into_owned();
    let mut extra: Vec<&str> = extra.to_vec();
    extra.extend(["--previous", previous.as_str()]);
    run(&pair_case(), name, &extra).1
}

#[test]
fn older_plan_without_early_model_counts_as_share() {
    let (share_out, share) = run(&pair_case(), "pair_share", &[]);
    let (ceff_out, ceff) = run(&pair_case(), "pair_ceff", &["--early-model", "ceff"]);
    for plan in [&share, &ceff] {
        assert!(links(plan).iter().all(|l| l["status"] == "closed"), "a pair link is not closed, so the case tests nothing");
    }
    let everything: Vec<&str> = links(&share).iter().map(name_of).collect();
    let older = without_early_model(&share, "early_model_pair_older");

    let mut failures = Vec::new();
    let mut expect = |what: &str, plan: Value, want: &[&str]| {
        let got: Vec<String> = kept(&plan).into_iter().map(str::to_string).collect();
        if got != want {
            failures.push(format!("{}: kept {:?}, expected {:?}", what, got, want));
        }
    };
    expect("older plan under the default", reused("pair_older_default", &older, &[]), &everything);
    expect("older plan under ceff", reused("pair_older_ceff", &older, &["--early-model", "ceff"]), &[]);
    expect("share plan under ceff", reused("pair_share_ceff", &share_out.join("plan.json"), &["--early-model", "ceff"]), &[]);
    expect("ceff plan under the default", reused("pair_ceff_default", &ceff_out.join("plan.json"), &[]), &[]);
    expect("ceff plan under ceff", reused("pair_ceff_ceff", &ceff_out.join("plan.json"), &["--early-model", "ceff"]), &everything);
    assert!(failures.is_empty(), "{:#?}", failures);
}
