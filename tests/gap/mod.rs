#![allow(dead_code)]

use crate::common::read;
use busplan::delay::CellTiming;
use busplan::model::{Library, Technology};
use std::collections::BTreeMap;

pub const LAYERS: [&str; 6] = ["M2", "M3", "M4", "M5", "M6", "M7"];

/// One driver of a routed path as flow/sta/segment_stages.tcl reports it, with the routed
/// length per layer and the extracted R, C and wire-only Elmore delay of its net.
#[derive(Clone, Debug)]
pub struct Stage {
    pub launch: String,
    pub driver: String,
    pub cell: String,
    pub rise: bool,
    pub in_slew: f64,
    pub cell_delay: f64,
    pub driver_slew: f64,
    pub cap: f64,
    pub ceff: f64,
    pub wire_delay: f64,
    pub load_slew: f64,
    pub load_cell: String,
    pub lengths: [f64; 6],
    pub r_ext: f64,
    pub c_ext: f64,
    pub elmore_ext: f64,
    /// the capture flop's check time, NaN in files written before the column
    pub hold: f64,
}

/// The rows of one delay calculator in tests/cases/CASE/stages.txt.
pub fn read_stages(case: &str, calculator: &str) -> Vec<Stage> {
    let path = format!("{}/tests/cases/{}/stages.txt", env!("CARGO_MANIFEST_DIR"), case);
    let text = read(&path);
    let mut header: Vec<&str> = Vec::new();
    let mut stages = Vec::new();
    for (index, line) in text.lines().enumerate() {
        let at = format!("{}:{}", path, index + 1);
        if line.starts_with('#') || line.trim().is_empty() {
            continue;
        }
        let words: Vec<&str> = line.split_whitespace().collect();
        if words[0] == "calc" {
            header = words;
            continue;
        }
        assert!(!header.is_empty(), "{}: row before the header", at);
        assert_eq!(words.len(), header.len(), "{}: {} columns where the header has {}", at, words.len(), header.len());
        if words[0] != calculator {
            continue;
        }
        let field = |name: &str| words[header.iter().position(|h| *h == name).unwrap_or_else(|| panic!("{}: no column {}", at, name))];
        let number = |name: &str| field(name).parse::<f64>().unwrap_or_else(|_| panic!("{}: {} is {}", at, name, field(name)));
        let mut lengths = [0.0; 6];
        for (i, layer) in LAYERS.iter().enumerate() {
            lengths[i] = number(layer);
        }
        stages.push(Stage {
            launch: field("launch").into(),
            driver: field("driver").into(),
            cell: field("cell").into(),
            rise: field("edge") == "rise",
            in_slew: number("in_slew"),
            cell_delay: number("cell_delay"),
            driver_slew: number("driver_slew"),
            cap: number("cap"),
            ceff: if calculator == "dmp_ceff_elmore" { number("ceff") } else { f64::NAN },
            wire_delay: number("wire_delay"),
            load_slew: number("load_slew"),
            load_cell: field("load_cell").into(),
            lengths,
            r_ext: number("R_ext"),
            c_ext: number("Cg_ext") + number("Cc_ext"),
            elmore_ext: number("elmore_ext"),
            hold: if header.contains(&"check") { number("check") } else { f64::NAN },
        });
    }
    stages
}

/// Stages grouped by their launching register, one path each.
pub fn segments(stages: &[Stage]) -> Vec<Vec<Stage>> {
    let mut groups: BTreeMap<String, Vec<Stage>> = BTreeMap::new();
    for stage in stages {
        groups.entry(stage.launch.clone()).or_default().push(stage.clone());
    }
    groups.into_values().collect()
}

/// Every driver and load cell of the stages, once.
pub fn stage_cells(stages: &[Stage]) -> Vec<String> {
    let mut names: Vec<String> = stages.iter().flat_map(|s| [s.cell.clone(), s.load_cell.clone()]).collect();
    names.sort();
    names.dedup();
    names
}

pub fn asap7() -> String {
    format!("{}/platforms/asap7", std::env::var("FLOW_HOME").expect("FLOW_HOME is not set"))
}

/// The platform's RVT Liberty of one corner (SS or FF), of the groups named.
pub fn library(corner: &str, groups: &[&str]) -> Library {
    let mut libraries: Vec<String> = std::fs::read_dir(format!("{}/lib/NLDM", asap7()))
        .unwrap()
        .filter_map(|e| e.ok())
        .map(|e| e.path().to_string_lossy().into_owned())
        .filter(|p| p.contains(&format!("_RVT_{}_nldm_2", corner)) && groups.iter().any(|g| p.contains(g)))
        .collect();
    libraries.sort();
    busplan::liberty::read_files(&libraries, &[]).unwrap()
}

/// The platform's layers M2 to M7 with the RC of setRC.tcl and the extraction rules.
pub fn technology() -> Technology {
    let asap7 = asap7();
    let lef = busplan::lef::Lef::read_files(&[format!("{}/lef/asap7_tech_1x_201209.lef", asap7)]).unwrap();
    let mut technology: Technology = lef.technology;
    let rc = busplan::rc::read_layer_rc(&format!("{}/setRC.tcl", asap7)).unwrap();
    let rules = busplan::rc::read_rules(&format!("{}/rcx_patterns.rules", asap7)).unwrap();
    busplan::rc::apply(&mut technology, &rc, &rules, "M2", "M7", "setRC.tcl").unwrap();
    technology
}

/// NLDM delay of the driver's arc for the output edge OpenSTA took.
pub fn edge_delay(timing: &CellTiming, rise: bool, slew: f64, load: f64) -> f64 {
    let arc = &timing.arcs[0];
    if rise {
        arc.rise.lookup(slew, load)
    } else {
        arc.fall.lookup(slew, load)
    }
}
