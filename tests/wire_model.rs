mod common;

use common::*;
use serde_json::Value;
use std::collections::BTreeMap;
use std::f64::consts::LN_2;

// layers_rc.tcl, kOhm and fF per um
const LAYER_RC: [(&str, f64, f64); 4] = [("M4", 0.06, 0.20), ("M5", 0.05, 0.20), ("M6", 0.02, 0.18), ("M7", 0.03, 0.18)];

// the ports have no view, so the source is the stand-in DFFN_UNIT, whose slow delay rises 1 ps
// per fF on every arc, and the sink loads the wire with the 0.6 fF D pin of the stage flops
const STAND_IN_PS_PER_FF: f64 = 1.0;
const PIN_FF: f64 = 0.6;

// model_ps is written to 0.001 ps
const ROUND: f64 = 0.005;

// extraction rules

// coupling and fringe of OVER, UNDER and OVERUNDER, fF/um
type Tables = [(f64, f64); 3];

// the OVER table is the largest in both total and coupling capacitance, so it alone sets C_rules
// and the coupling share
const BASE_M4_M5: Tables = [(0.06, 0.04), (0.05, 0.03), (0.055, 0.04)];
const BASE_M6_M7: Tables = [(0.05, 0.12), (0.04, 0.10), (0.045, 0.11)];

// k 0.8 at the same C_rules of 0.18 fF/um, below the RC file's 0.2
const RAISED_M4_M5: Tables = [(0.08, 0.02), (0.07, 0.01), (0.075, 0.02)];

fn base_rules() -> Vec<(u32, Tables)> {
    vec![(4, BASE_M4_M5), (5, BASE_M4_M5), (6, BASE_M6_M7), (7, BASE_M6_M7)]
}

// every table keeps its total, so C stays and only the coupling share moves
fn recoupled(coupling: impl Fn(f64) -> f64) -> Vec<(u32, Tables)> {
    let mut rules = base_rules();
    for row in rules.iter_mut().flat_map(|(_, tables)| tables.iter_mut()) {
        let new = coupling(row.0);
        *row = (new, row.1 + 2.0 * (row.0 - new));
    }
    rules
}

// one row at every spacing from 0.01 to 0.1 um, so the corridor spacing does not matter
fn rules_text(layers: &[(u32, Tables)]) -> String {
    let mut text = String::from("Extraction Rules for OpenRCX\n\nDIAGMODEL ON\n\nLayerCount 7\nDensityRate 1  0\n\nDensityModel 0\n\n");
    for (layer, tables) in layers {
        let width = if *layer < 6 { 0.024 } else { 0.032 };
        let heads = [
            ("OVER", "OVER 0".to_string()),
            ("UNDER", format!("UNDER {}", layer + 1)),
            ("OVERUNDER", format!("OVER {} UNDER {}", layer - 1, layer + 1)),
        ];
        for ((kind, head), (coupling, fringe)) in heads.iter().zip(tables) {
            text += &format!("Metal {} {}\nWIDTH Table 1 entries:  {}\n\n", layer, kind, width);
            text += &format!("Metal {} {}\nDIST count 2 width {}\n", layer, head, width);
            for spacing in [0.01, 0.1] {
                text += &format!("{} {:e} {:e} 0.01\n", spacing, coupling * 1e-3, fringe * 1e-3);
            }
            text += "END DIST\n\n";
        }
    }
    text + "END DensityModel 0\n"
}

// hand model

#[derive(Clone, Copy, Debug)]
struct Layer {
    name: &'static str,
    r: f64,
    c: f64,
    k: f64,
}

fn corridor_layers(rules: &[(u32, Tables)]) -> BTreeMap<&'static str, Layer> {
    let mut layers = BTreeMap::new();
    for (name, r, c_rc) in LAYER_RC {
        let number: u32 = name[1..].parse().unwrap();
        let tables = rules.iter().find(|(n, _)| *n == number).map(|(_, t)| t).unwrap();
        let total = |&(coupling, fringe): &(f64, f64)| 2.0 * coupling + fringe;
        let largest = tables.iter().max_by(|a, b| total(a).total_cmp(&total(b))).unwrap();
        let coupling = tables.iter().map(|t| t.0).fold(0.0, f64::max);
        assert_eq!(largest.0, coupling, "{}: the largest table must also hold the largest coupling", name);
        let c = c_rc.max(total(largest));
        layers.insert(name, Layer { name, r, c, k: 2.0 * coupling / c });
    }
    layers
}

// (horizontal, um) from the driver
fn pieces(wire: &Value) -> Vec<(bool, f64)> {
    let path = wire["path"].as_array().expect("wire has a path");
    let point = |v: &Value| (v[0].as_f64().unwrap() / 1000.0, v[1].as_f64().unwrap() / 1000.0);
    let mut pieces = Vec::new();
    for pair in path.windows(2) {
        let ((x0, y0), (x1, y1)) = (point(&pair[0]), point(&pair[1]));
        assert!(x0 == x1 || y0 == y1, "wire {}: piece {:?} to {:?} is not straight, so its layers are not known", wire["id"], (x0, y0), (x1, y1));
        if x0 != x1 {
            pieces.push((true, (x1 - x0).abs()));
        } else if y0 != y1 {
            pieces.push((false, (y1 - y0).abs()));
        }
    }
    pieces
}

// total R, total C and D_w
fn distributed(pieces: &[(bool, f64)], horizontal: Layer, vertical: Layer) -> (f64, f64, f64) {
    let layer = |h: bool| if h { horizontal } else { vertical };
    let c_total: f64 = pieces.iter().map(|&(h, l)| layer(h).c * l).sum();
    let (mut r_total, mut d_w, mut c_before) = (0.0, 0.0, 0.0);
    for &(h, l) in pieces {
        let (r, c) = (layer(h).r * l, layer(h).c * l);
        d_w += r * (c / 2.0 + (c_total - c_before - c));
        r_total += r;
        c_before += c;
    }
    (r_total, c_total, d_w)
}

// a straight span on a pair whose k differ is left out, because it may take its own layer's k
// or the larger of the two
fn span_share(pieces: &[(bool, f64)], horizontal: Layer, vertical: Layer) -> Option<f64> {
    let has_h = pieces.iter().any(|p| p.0);
    let has_v = pieces.iter().any(|p| !p.0);
    if (has_h && has_v) || horizontal.k == vertical.k {
        Some(horizontal.k.max(vertical.k))
    } else {
        None
    }
}

fn late_by_hand(pieces: &[(bool, f64)], horizontal: Layer, vertical: Layer, k: f64) -> f64 {
    let (r, c, d_w) = distributed(pieces, horizontal, vertical);
    STAND_IN_PS_PER_FF * (c + PIN_FF) + d_w + k * (r * c - d_w) + r * PIN_FF
}

// a port without a view adds no cell delay to the early figure
fn early_by_hand(pieces: &[(bool, f64)], horizontal: Layer, vertical: Layer) -> f64 {
    let (r, _, d_w) = distributed(pieces, horizontal, vertical);
    LN_2 * (d_w + r * PIN_FF)
}

// runs of the layers case, whose figures by hand are those of the bound stage model

fn layers_plan(run: &str, rules: &[(u32, Tables)], range: &str, slow_lib: Option<&str>) -> Value {
    let dir = scratch(&format!("wire_model_{}", run));
    let mut inputs = Inputs {
        def: unit("layers.def"),
        bus: unit("layers.bus"),
        rc: unit("layers_rc.tcl"),
        rules: write(&dir, "layers.rules", &rules_text(rules)),
        extra: vec!["--layers".into(), range.into(), "--stage-model".into(), "bound".into()],
        ..Inputs::unit_case()
    };
    if let Some(lib) = slow_lib {
        inputs.lib_slow = vec![lib.to_string()];
    }
    inputs.plan(&dir.join("out"))
}

struct Wire {
    pieces: Vec<(bool, f64)>,
    late: f64,
    early: f64,
    rc: Value,
}

fn wire_of(plan: &Value, name: &str) -> Wire {
    let l = link(plan, name);
    assert_eq!(l["status"], "closed", "{}: {}", name, l["reason"]);
    assert_eq!((l["stages"].as_u64(), l["repeaters"].as_u64()), (Some(0), Some(0)), "{} is staged", name);
    let segments = l["segments"].as_array().expect("segments");
    let wires = l["wires"].as_array().expect("wires");
    assert_eq!((segments.len(), wires.len()), (1, 1), "{}: one segment on one wire", name);
    let wire = &wires[0];
    let model = &segments[0]["model_ps"];
    let last = wire["path"].as_array().unwrap().len() - 1;
    assert_eq!(model["from_point"].as_f64(), Some(0.0), "{} segment starts inside the wire", name);
    assert_eq!(model["to_point"].as_f64(), Some(last as f64), "{} segment ends inside the wire", name);
    let pieces = pieces(wire);
    let length: f64 = pieces.iter().map(|p| p.1).sum();
    assert!((length - l["length_um"].as_f64().unwrap()).abs() < 0.01, "{}: path {} um against length_um {}", name, length, l["length_um"]);
    Wire {
        pieces,
        late: model["late"].as_f64().expect("model_ps.late"),
        early: model["early"].as_f64().expect("model_ps.early"),
        rc: wire["ends"]["rc"].clone(),
    }
}

fn is_straight(wire: &Wire) -> bool {
    wire.pieces.iter().all(|p| p.0) || wire.pieces.iter().all(|p| !p.0)
}

#[derive(Default)]
struct Checks {
    lines: Vec<String>,
    failed: usize,
}

impl Checks {
    fn figure(&mut self, what: &str, actual: f64, expected: f64) {
        let ok = (actual - expected).abs() <= ROUND;
        self.failed += !ok as usize;
        self.lines.push(format!("{:<4} {:<48} {:>9.3} ps, expected {:>9.3}", if ok { "ok" } else { "FAIL" }, what, actual, expected));
    }

    fn flag(&mut self, what: &str, ok: bool) {
        self.failed += !ok as usize;
        self.lines.push(format!("{:<4} {}", if ok { "ok" } else { "FAIL" }, what));
    }

    fn finish(self, count: usize) {
        let table = self.lines.join("\n");
        eprintln!("{}", table);
        assert_eq!(self.lines.len(), count, "checked {} figures, expected {}:\n{}", self.lines.len(), count, table);
        assert_eq!(self.failed, 0, "{} of {} figures off:\n{}", self.failed, count, table);
    }
}

const LINKS: [&str; 3] = ["h", "v", "b"];

// layer choice

#[test]
fn case_wires_are_straight_or_bent_as_drawn() {
    let plan = layers_plan("geometry", &base_rules(), "M4-M7", None);
    let (h, v, b) = (wire_of(&plan, "h"), wire_of(&plan, "v"), wire_of(&plan, "b"));
    assert!(h.pieces.iter().all(|p| p.0), "h must run east only: {:?}", h.pieces);
    assert!(v.pieces.iter().all(|p| !p.0), "v must run south only: {:?}", v.pieces);
    assert!((h.pieces.iter().map(|p| p.1).sum::<f64>() - 100.0).abs() < 1e-6, "h is 100 um pin to pin");
    assert!((v.pieces.iter().map(|p| p.1).sum::<f64>() - 78.0).abs() < 1e-6, "v is 78 um pin to pin");
    assert!(!is_straight(&b), "b must bend: {:?}", b.pieces);
}

#[test]
fn late_takes_the_largest_rc_layers_of_the_range_and_early_the_smallest() {
    let rules = base_rules();
    let layers = corridor_layers(&rules);
    let (late_h, late_v) = (layers["M4"], layers["M5"]);
    let (early_h, early_v) = (layers["M6"], layers["M7"]);
    assert!(late_h.r * late_h.c > early_h.r * early_h.c && late_v.r * late_v.c > early_v.r * early_v.c);

    let full = layers_plan("choice_m4_m7", &rules, "M4-M7", None);
    let low = layers_plan("choice_m4_m5", &rules, "M4-M5", None);
    let high = layers_plan("choice_m6_m7", &rules, "M6-M7", None);
    let mut checks = Checks::default();
    for name in LINKS {
        let wire = wire_of(&full, name);
        let k = span_share(&wire.pieces, late_h, late_v).unwrap();
        let late = late_by_hand(&wire.pieces, late_h, late_v, k);
        let early = early_by_hand(&wire.pieces, early_h, early_v);
        checks.figure(&format!("{} late on M4/M5, k {:.3}", name, k), wire.late, late);
        checks.figure(&format!("{} early on M6/M7", name), wire.early, early);
        checks.figure(&format!("{} late against the M4-M5 run", name), wire.late, wire_of(&low, name).late);
        checks.figure(&format!("{} early against the M6-M7 run", name), wire.early, wire_of(&high, name).early);
    }
    checks.finish(12);
}

#[test]
fn one_layer_per_direction_times_late_and_early_on_that_pair() {
    let rules = base_rules();
    let layers = corridor_layers(&rules);
    let mut checks = Checks::default();
    for (range, horizontal, vertical) in [("M4-M5", "M4", "M5"), ("M6-M7", "M6", "M7"), ("M5-M6", "M6", "M5")] {
        let plan = layers_plan(&format!("pair_{}", range), &rules, range, None);
        let (h, v) = (layers[horizontal], layers[vertical]);
        for name in LINKS {
            let wire = wire_of(&plan, name);
            if let Some(k) = span_share(&wire.pieces, h, v) {
                checks.figure(&format!("{} {} late, k {:.3}", range, name, k), wire.late, late_by_hand(&wire.pieces, h, v, k));
            }
            checks.figure(&format!("{} {} early", range, name), wire.early, early_by_hand(&wire.pieces, h, v));
        }
    }
    // M5-M6 pairs k 0.6 with 5/11, so only the bent wire's late figure is defined there
    checks.finish(16);
}

#[test]
fn wire_record_rc_is_the_pair_of_a_one_layer_range() {
    let rules = base_rules();
    let layers = corridor_layers(&rules);
    let mut checks = Checks::default();
    for (range, horizontal, vertical) in [("M4-M5", "M4", "M5"), ("M6-M7", "M6", "M7"), ("M5-M6", "M6", "M5")] {
        let plan = layers_plan(&format!("ends_{}", range), &rules, range, None);
        for name in LINKS {
            let rc = wire_of(&plan, name).rc;
            for (side, layer) in [(0, layers[horizontal]), (1, layers[vertical])] {
                let value = |i: usize| rc[side][i].as_f64().unwrap_or_else(|| panic!("{} ends.rc is {}", name, rc));
                checks.flag(
                    &format!("{} {} ends.rc[{}] {} = ({}, {}) for {} ({}, {})", range, name, side, rc[side], value(0), value(1), layer.name, layer.r, layer.c),
                    (value(0) - layer.r).abs() < 1e-9 && (value(1) - layer.c).abs() < 1e-9,
                );
            }
        }
    }
    checks.finish(18);
}

// coupling share

#[test]
fn zero_coupling_gives_the_distributed_late_delay() {
    let zero = recoupled(|_| 0.0);
    let layers = corridor_layers(&zero);
    assert!(layers.values().all(|l| l.k == 0.0));
    let mut checks = Checks::default();
    for (range, horizontal, vertical) in [("M4-M5", "M4", "M5"), ("M6-M7", "M6", "M7")] {
        let (h, v) = (layers[horizontal], layers[vertical]);
        let plan = layers_plan(&format!("zero_{}", range), &zero, range, None);
        for name in LINKS {
            let wire = wire_of(&plan, name);
            let (r, c, d_w) = distributed(&wire.pieces, h, v);
            let elmore = STAND_IN_PS_PER_FF * (c + PIN_FF) + d_w + r * PIN_FF;
            checks.figure(&format!("{} {} late, k 0", range, name), wire.late, elmore);
            checks.figure(&format!("{} {} early, k 0", range, name), wire.early, early_by_hand(&wire.pieces, h, v));
        }
    }
    checks.finish(12);
}

#[test]
fn coupling_share_moves_the_late_figure_and_leaves_the_early_one() {
    // every coupling down to a third, C unchanged: k 0.2 on M4 and M5, 0.04 / 0.22 on M6 and M7
    let weak = recoupled(|coupling| coupling / 3.0);
    let strong = corridor_layers(&base_rules());
    let layers = corridor_layers(&weak);
    for name in ["M4", "M5", "M6", "M7"] {
        assert!((layers[name].c - strong[name].c).abs() < 1e-12 && layers[name].k < strong[name].k, "{} must keep C and lose coupling", name);
    }

    let mut checks = Checks::default();
    for range in ["M4-M5", "M4-M7"] {
        let before = layers_plan(&format!("strong_{}", range), &base_rules(), range, None);
        let after = layers_plan(&format!("weak_{}", range), &weak, range, None);
        for name in LINKS {
            let (old, new) = (wire_of(&before, name), wire_of(&after, name));
            checks.figure(&format!("{} {} early, k cut to a third", range, name), new.early, old.early);
            if range == "M4-M5" {
                let (h, v) = (layers["M4"], layers["M5"]);
                let k = span_share(&new.pieces, h, v).unwrap();
                checks.figure(&format!("{} {} late, k {:.3}", range, name, k), new.late, late_by_hand(&new.pieces, h, v, k));
                let (r, c, d_w) = distributed(&new.pieces, h, v);
                let step = (strong["M4"].k - k) * (r * c - d_w);
                checks.figure(&format!("{} {} late drop, (0.6 - {:.1}) (R C - D_w)", range, name, k), old.late - new.late, step);
            }
        }
    }
    checks.finish(12);
}

#[test]
fn bent_span_takes_the_larger_coupling_share_of_its_two_layers() {
    let base = layers_plan("bent_base", &base_rules(), "M4-M5", None);
    let mut checks = Checks::default();
    for (raised, straight) in [(5, "v"), (4, "h")] {
        let rules: Vec<(u32, Tables)> = base_rules().into_iter().map(|(n, t)| (n, if n == raised { RAISED_M4_M5 } else { t })).collect();
        let layers = corridor_layers(&rules);
        let (h, v) = (layers["M4"], layers["M5"]);
        assert!(((if raised == 4 { h.k } else { v.k }) - 0.8).abs() < 1e-12 && ((if raised == 4 { v.k } else { h.k }) - 0.6).abs() < 1e-12);
        let plan = layers_plan(&format!("bent_m{}", raised), &rules, "M4-M5", None);
        for name in ["b", straight] {
            let wire = wire_of(&plan, name);
            checks.figure(&format!("M{} raised: {} late, k 0.8", raised, name), wire.late, late_by_hand(&wire.pieces, h, v, 0.8));
        }
        for name in LINKS {
            checks.figure(&format!("M{} raised: {} early as with k 0.6", raised, name), wire_of(&plan, name).early, wire_of(&base, name).early);
        }
    }
    checks.finish(10);
}

// slew

#[test]
fn slew_limit_takes_the_late_delay() {
    // a 280 ps default_max_transition less the 20% slew margin limits every stand-in sink at
    // the slow corner to 224 ps; the case has no rows, so a wire over it is left open
    let dir = scratch("wire_model_slew_lib");
    let edit = ("capacitive_load_unit (1, ff) ;", "capacitive_load_unit (1, ff) ;\n  default_max_transition : 280 ;");
    let slow = variant(&dir, "unit_slow.lib", "unit_slow_limited.lib", &[edit]);
    let limit = 0.8 * 280.0;

    let mut slews: BTreeMap<&str, Vec<f64>> = BTreeMap::new();
    let mut checks = Checks::default();
    for (run, rules) in [("coupled", base_rules()), ("uncoupled", recoupled(|_| 0.0))] {
        let layers = corridor_layers(&rules);
        let (h, v) = (layers["M4"], layers["M5"]);
        let free = layers_plan(&format!("slew_{}_free", run), &rules, "M4-M7", None);
        let limited = layers_plan(&format!("slew_{}_limited", run), &rules, "M4-M7", Some(&slow));
        for name in LINKS {
            let wire = wire_of(&free, name);
            assert_eq!(link(&free, name)["corridor"], link(&limited, name)["corridor"], "{}: the limit moved the corridor", name);

            // DFFN_UNIT rise_transition at the 30 ps clock slew is 11 + 2 (load - 1) ps
            let (r, c, d_w) = distributed(&wire.pieces, h, v);
            let delay = d_w + h.k * (r * c - d_w) + r * PIN_FF;
            let slew = 11.0 + 2.0 * (c + PIN_FF - 1.0) + 9f64.ln() * delay;
            assert!((slew - limit).abs() > 25.0, "{}: predicted slew {:.1} ps is too near the {} ps limit to decide", name, slew, limit);
            let status = link(&limited, name)["status"].as_str().unwrap_or("none").to_string();
            let expected = if slew > limit { "open" } else { "closed" };
            checks.flag(&format!("{} {}: slew {:.1} ps against {} ps, {} (expected {})", run, name, slew, limit, status, expected), status == expected);
            slews.entry(name).or_default().push(slew);
        }
    }

    // at least one wire must meet the limit on its distributed delay and fail it on the late one
    let split = slews.values().filter(|s| s[0] > limit && s[1] <= limit).count();
    assert!(split >= 1, "no wire separates the two delays: {:?}", slews);
    checks.finish(6);
}
