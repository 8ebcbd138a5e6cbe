mod common;

use common::*;
use serde_json::Value;

fn core_rst(plan: &Value) -> &Value {
    plan["links"].as_array().unwrap().iter().find(|l| l["name"] == "core_rst").expect("no core_rst link")
}

fn wire_length(wire: &Value) -> f64 {
    let path = wire["path"].as_array().unwrap();
    path.windows(2)
        .map(|w| ((w[1][0].as_i64().unwrap() - w[0][0].as_i64().unwrap()).abs() + (w[1][1].as_i64().unwrap() - w[0][1].as_i64().unwrap()).abs()) as f64 / 1000.0)
        .sum()
}

#[test]
fn every_branch_gets_the_stage_limit_of_the_longest_branch() {
    // M4 to M7 at 0.2 kOhm/um, twice the resistive file's, and a 200 ps func period need more
    // stages on the far branches than the root's own short branch would try by itself (one per
    // 100 um and three more). At 0.1 kOhm/um three stages a branch close every branch.
    let dir = scratch("reset_stage_limit");
    let func = variant(&dir, "top_func.sdc", "top_func.sdc", &[("set period 400", "set period 200")]);
    let layers: Vec<(String, String)> = ["M4", "M5", "M6", "M7"]
        .iter()
        .map(|layer| (format!("-layer {} -resistance 0.1 ", layer), format!("-layer {} -resistance 0.2 ", layer)))
        .collect();
    let edits: Vec<(&str, &str)> = layers.iter().map(|(from, to)| (from.as_str(), to.as_str())).collect();
    let rc = variant(&dir, "unit_rc_resistive.tcl", "unit_rc.tcl", &edits);
    let mut inputs = Inputs { rc, ..Inputs::unit_case() };
    inputs.sdc = vec![("func".into(), func), ("test".into(), unit("top_test.sdc"))];
    let plan = inputs.plan(&dir.join("out"));

    let l = core_rst(&plan);
    assert_eq!(l["status"], "closed", "core_rst: {}", l["reason"]);
    let stages = l["stages"].as_u64().unwrap();
    let sinks = l["sink_stages"].as_object().expect("sink_stages");
    assert_eq!(sinks.len(), 6, "{:?}", sinks);
    for (sink, count) in sinks {
        assert_eq!(count.as_u64(), Some(stages), "{} has {} stages, the bus {}", sink, count, stages);
    }

    let root = l["wires"]
        .as_array()
        .unwrap()
        .iter()
        .find(|w| w["path"].as_array().map(|p| p.len() >= 2).unwrap_or(false) && w["id"].as_str().unwrap_or("").starts_with("core_rst_t") && wire_length(w) < 100.0)
        .expect("no short branch to the root's own rst_ni");
    let own_limit = (wire_length(root) / 100.0).floor() as u64 + 3;
    assert!(
        stages > own_limit,
        "{} stages on every branch is within the root branch's own limit {} ({:.1} um); the case does not test the shared limit",
        stages,
        own_limit,
        wire_length(root)
    );
}

#[test]
fn no_stage_count_reason_goes_on_with_the_branch_that_has_no_plan() {
    // a 250 ps hold budget on the bank's rst_ni leaves only the bank branch without any plan
    let dir = scratch("reset_reason");
    let bank = write(&dir, "bank_unit.sdc", &format!("{}set_input_delay -min 250 -clock clk [get_ports rst_ni]\n", read(&unit("bank_unit.sdc"))));
    let mut inputs = Inputs::unit_case();
    for (master, file) in inputs.partition_sdc.iter_mut() {
        if master == "bank_unit" {
            *file = bank.clone();
        }
    }
    let plan = inputs.plan(&dir.join("out"));

    let l = core_rst(&plan);
    assert_eq!(l["status"], "open", "core_rst closed with an unclosable bank branch");
    let reason = l["reason"].as_str().unwrap_or("");
    let rest = reason
        .strip_prefix("no stage count closes every branch: ")
        .unwrap_or_else(|| panic!("reason does not start with the no-stage-count phrase: {}", reason));
    // branch wires are named <bus>_t<sink> in bus-file order, so the bank is sink 4
    assert!(rest.contains("core_rst_t4 (u_root/rst_core_no to u_bank_0/rst_ni)"), "{}", reason);
    assert!(!rest.contains("u_tile_") && !rest.contains("u_root/rst_ni"), "another branch is named: {}", reason);
    assert!(rest.contains("no window"), "{}", reason);
}
