#![allow(dead_code)]

use crate::common::{buses, is_flop, read, unit};
use serde::de::{Deserializer, MapAccess, Visitor};
use serde::Deserialize;
use serde_json::Value;
use std::collections::BTreeMap;
use std::fmt;

pub const LATE: f64 = 1.05;
pub const EARLY: f64 = 0.95;
pub const SKEW: f64 = 20.0;
pub const SOURCE: &str = "u_root/clk_core_o";

// a flop whose point lies this close to the reach is left undecided, because the manual does
// not say which part of the clock pin's shape the distance is taken to
pub const BORDER_UM: f64 = 0.5;

pub fn segments(plan: &Value) -> Vec<(&str, &Value)> {
    let mut out = Vec::new();
    for l in plan["links"].as_array().unwrap() {
        for s in l["segments"].as_array().map(|v| v.as_slice()).unwrap_or(&[]) {
            out.push((l["name"].as_str().unwrap(), s));
        }
    }
    out
}

pub fn is_pin(end: &str) -> bool {
    end.contains('/')
}

pub fn inst_of(end: &str) -> &str {
    end.split('/').next().unwrap()
}

/// The wire and stage number of a stage group (`bp_flit_e_00_s2`), None for anything else.
pub fn stage_group(name: &str) -> Option<(&str, usize)> {
    let (head, number) = name.strip_prefix("bp_")?.rsplit_once("_s")?;
    if head.is_empty() || number.is_empty() || !number.chars().all(|c| c.is_ascii_digit()) {
        return None;
    }
    Some((head, number.parse().ok()?))
}

pub fn branch_of(common_point: &str) -> Option<&str> {
    common_point.strip_suffix("/clk branch")
}

pub fn branch_point(inst: &str) -> String {
    format!("{}/clk branch", inst)
}

/// Clock pin centre of every partition instance, in um, from chip.def and blocks.lef.
pub fn clock_pins() -> BTreeMap<String, (f64, f64)> {
    let mut pins: BTreeMap<String, (f64, f64)> = BTreeMap::new();
    let mut masters: BTreeMap<String, ((f64, f64), (f64, f64))> = BTreeMap::new();
    let mut current = String::new();
    let mut size = (0.0, 0.0);
    for line in read(&unit("blocks.lef")).lines() {
        let words: Vec<&str> = line.split_whitespace().collect();
        match words.first() {
            Some(&"MACRO") => current = words[1].to_string(),
            Some(&"CLASS") => {
                let at = words.iter().position(|w| *w == "SIZE").unwrap();
                size = (words[at + 1].parse().unwrap(), words[at + 3].parse().unwrap());
            }
            Some(&"PIN") if words[1] == "clk" => {
                let at = words.iter().position(|w| *w == "RECT").unwrap();
                let r: Vec<f64> = words[at + 1..at + 5].iter().map(|w| w.parse().unwrap()).collect();
                masters.insert(current.clone(), (size, ((r[0] + r[2]) / 2.0, (r[1] + r[3]) / 2.0)));
            }
            _ => {}
        }
    }
    let mut in_components = false;
    for line in read(&unit("chip.def")).lines() {
        let words: Vec<&str> = line.split_whitespace().collect();
        match words.first() {
            Some(&"COMPONENTS") => in_components = true,
            Some(&"END") => in_components = false,
            Some(&"-") if in_components => {
                let Some(((w, h), (px, py))) = masters.get(words[2]) else { continue };
                let (x, y) = (words[6].parse::<f64>().unwrap() / 1000.0, words[7].parse::<f64>().unwrap() / 1000.0);
                let (dx, dy) = match words[9] {
                    "N" => (*px, *py),
                    "FN" => (w - px, *py),
                    "FS" => (*px, h - py),
                    "S" => (w - px, h - py),
                    other => panic!("orientation {}", other),
                };
                pins.insert(words[1].to_string(), (x + dx, y + dy));
            }
            _ => {}
        }
    }
    assert_eq!(pins.len(), 6, "clock pins {:?}", pins);
    pins
}

/// Location in um of every added cell, by name.
pub fn placed(plan: &Value) -> BTreeMap<String, (f64, f64)> {
    plan["changes"]
        .as_array()
        .unwrap()
        .iter()
        .filter(|c| c["op"] == "add_inst")
        .map(|c| (c["name"].as_str().unwrap().to_string(), (c["x"].as_f64().unwrap() / 1000.0, c["y"].as_f64().unwrap() / 1000.0)))
        .collect()
}

/// A stage group with the planned point of its wire and the partitions at the wire's two ends.
#[derive(Clone, Debug)]
pub struct StageFlop {
    pub group: String,
    pub link: String,
    pub wire: String,
    pub index: usize,
    pub point: (f64, f64),
    pub source: Option<String>,
    pub sink: Option<String>,
    pub first: Option<String>,
    pub last: Option<String>,
}

/// Every stage group of a plan, from its segments (`model_ps` from_point and to_point) and the
/// wire's `path`. A group must sit on a flop cell of its wire at that point.
pub fn stage_flops(plan: &Value) -> BTreeMap<String, StageFlop> {
    let dbu = plan["dbu_per_micron"].as_f64().unwrap();
    let mut flops: BTreeMap<String, StageFlop> = BTreeMap::new();
    for l in plan["links"].as_array().unwrap() {
        let link = l["name"].as_str().unwrap();
        let all = l["segments"].as_array().map(|v| v.as_slice()).unwrap_or(&[]);
        for w in l["wires"].as_array().map(|v| v.as_slice()).unwrap_or(&[]) {
            let id = w["id"].as_str().unwrap();
            let path = w["path"].as_array().unwrap();
            let own: Vec<&Value> = all.iter().filter(|s| s["wire"] == id).collect();
            let froms: Vec<&str> = own.iter().map(|s| s["from"].as_str().unwrap()).collect();
            let tos: Vec<&str> = own.iter().map(|s| s["to"].as_str().unwrap()).collect();
            let first = froms.iter().find(|f| !tos.contains(f)).copied();
            let last = tos.iter().find(|t| !froms.contains(t)).copied();
            let partition = |end: Option<&str>| end.filter(|e| is_pin(e)).map(|e| inst_of(e).to_string());

            for s in &own {
                for (end, key) in [("from", "from_point"), ("to", "to_point")] {
                    let name = s[end].as_str().unwrap();
                    if stage_group(name).is_none() {
                        continue;
                    }
                    let index = s["model_ps"][key].as_f64().unwrap_or_else(|| panic!("{} {}: no model_ps {}", id, name, key)) as usize;
                    let at = &path[index];
                    let point = (at[0].as_f64().unwrap() / dbu, at[1].as_f64().unwrap() / dbu);
                    let on_flop = w["cells"]
                        .as_array()
                        .unwrap()
                        .iter()
                        .any(|c| c["point"].as_f64() == Some(index as f64) && is_flop(c["master"].as_str().unwrap()));
                    assert!(on_flop, "{}: {} at path point {} has no flop cell there", id, name, index);
                    let flop = StageFlop {
                        group: name.to_string(),
                        link: link.to_string(),
                        wire: id.to_string(),
                        index,
                        point,
                        source: partition(first),
                        sink: partition(last),
                        first: first.map(str::to_string),
                        last: last.map(str::to_string),
                    };
                    if let Some(seen) = flops.get(name) {
                        assert!(seen.wire == flop.wire && seen.index == flop.index, "{} at {} {} and at {} {}", name, seen.wire, seen.index, id, index);
                    }
                    flops.insert(name.to_string(), flop);
                }
            }
        }
    }
    flops
}

pub fn manhattan(a: (f64, f64), b: (f64, f64)) -> f64 {
    (a.0 - b.0).abs() + (a.1 - b.1).abs()
}

#[derive(Clone, Debug, PartialEq)]
pub enum Hang {
    Branch(String),
    Source,
    Unsure,
}

impl Hang {
    pub fn inst(&self) -> Option<&str> {
        match self {
            Hang::Branch(inst) => Some(inst),
            _ => None,
        }
    }
}

/// A wire end under rules 1 and 2: a partition port, no port, or undecided.
#[derive(Clone, Debug, PartialEq)]
pub enum End {
    Port(String),
    Free,
    Unsure,
}

fn reached(distance: f64, reach: f64) -> Option<bool> {
    if distance <= reach - BORDER_UM {
        Some(true)
    } else if distance > reach + BORDER_UM {
        Some(false)
    } else {
        None
    }
}

/// Rules 1 to 3 of the clock latency assumption on a planned point between two wire ends.
pub fn hang_between(point: (f64, f64), source: &End, sink: &End, pins: &BTreeMap<String, (f64, f64)>, reach: f64) -> Hang {
    let within = |end: &End| -> Option<bool> {
        match end {
            End::Port(inst) => reached(manhattan(pins[inst], point), reach),
            End::Free => Some(false),
            End::Unsure => None,
        }
    };
    match (within(sink), within(source), sink, source) {
        (Some(true), _, End::Port(inst), _) => Hang::Branch(inst.clone()),
        (Some(false), Some(true), _, End::Port(inst)) => Hang::Branch(inst.clone()),
        (Some(false), Some(false), _, _) => Hang::Source,
        _ => Hang::Unsure,
    }
}

/// Rules 1 to 3 on a stage flop's planned point, with partition ports as the only wire ends.
pub fn by_rule(flop: &StageFlop, pins: &BTreeMap<String, (f64, f64)>, reach: f64) -> Hang {
    let end = |inst: &Option<String>| inst.clone().map(End::Port).unwrap_or(End::Free);
    hang_between(flop.point, &end(&flop.source), &end(&flop.sink), pins, reach)
}

/// The root tree of a plan with the branch of every node by its point: the root partition's
/// within the reach of the root's clock pin, else the nearest endpoint child's within the
/// reach, else none. Every register group of a node (`bp_cfg_rsp_n1`, `bp_cfg_req_n1` and
/// `bp_cfg_req_n1c0` on) hangs with its node.
pub struct Tree {
    pub root: String,
    pins: BTreeMap<String, (f64, f64)>,
    reach: f64,
    nodes: Vec<Hang>,
    groups: BTreeMap<String, (usize, Hang)>,
}

impl Tree {
    pub fn new(plan: &Value, pins: &BTreeMap<String, (f64, f64)>, reach: f64) -> Tree {
        let collection = buses(&unit("chip.bus")).into_iter().find(|b| b.keys.contains_key("request")).expect("a collection bus with request=");
        let (response, request) = (collection.name.clone(), collection.keys["request"].clone());
        let root = collection.to[0].0.clone();
        let dbu = plan["dbu_per_micron"].as_f64().unwrap();
        let index = |name: &str| -> usize {
            let number = name.strip_prefix(&format!("bp_{}_n", response)).unwrap_or_else(|| panic!("tree node {}", name));
            number.parse().unwrap_or_else(|_| panic!("tree node {}", name))
        };

        let listed = plan["tree"]["nodes"].as_array().expect("tree.nodes");
        let mut nodes = vec![Hang::Unsure; listed.len()];
        let mut groups = BTreeMap::new();
        for node in listed {
            let k = index(node["name"].as_str().unwrap());
            let point = (node["x"].as_f64().unwrap() / dbu, node["y"].as_f64().unwrap() / dbu);
            let children: Vec<&str> = node["children"].as_array().unwrap().iter().map(|c| c.as_str().unwrap()).collect();

            // root first, then the nearest endpoint child within the reach
            let mut endpoints: Vec<(f64, &str)> = children.iter().filter(|c| pins.contains_key(**c)).map(|c| (manhattan(pins[*c], point), *c)).collect();
            endpoints.sort_by(|a, b| a.0.partial_cmp(&b.0).unwrap());
            let hang = match reached(manhattan(pins[&root], point), reach) {
                Some(true) => Hang::Branch(root.clone()),
                None => Hang::Unsure,
                Some(false) => match endpoints.first() {
                    None => Hang::Source,
                    Some((distance, inst)) => match reached(*distance, reach) {
                        Some(true) if endpoints.get(1).map(|n| n.0 - distance > 2.0 * BORDER_UM).unwrap_or(true) => Hang::Branch(inst.to_string()),
                        Some(false) => Hang::Source,
                        _ => Hang::Unsure,
                    },
                },
            };

            // a one-child node without a branch may hang its flop on the child that drives it
            // straight, and the manual leaves open whether the reach applies there
            let straight = children.len() == 1 && endpoints.len() == 1 && !staged(plan, &format!("{}_n{}c0", response, k));
            let collecting = if hang == Hang::Source && straight { Hang::Unsure } else { hang.clone() };

            groups.insert(format!("bp_{}_n{}", response, k), (k, collecting));
            groups.insert(format!("bp_{}_n{}", request, k), (k, hang.clone()));
            for child in 0..children.len() {
                groups.insert(format!("bp_{}_n{}c{}", request, k, child), (k, hang.clone()));
            }
            nodes[k] = hang;
        }
        Tree { root, pins: pins.clone(), reach, nodes, groups }
    }

    /// The branch of a tree node's register group, None for any other name.
    pub fn group(&self, name: &str) -> Option<&Hang> {
        self.groups.get(name).map(|(_, hang)| hang)
    }

    pub fn groups(&self) -> impl Iterator<Item = (&str, &Hang)> {
        self.groups.iter().map(|(name, (_, hang))| (name.as_str(), hang))
    }

    /// A wire end: a partition pin is its partition's port, and a node end counts as a port of
    /// the partition whose branch the node hangs on.
    pub fn end(&self, register: &str) -> End {
        if is_pin(register) {
            return End::Port(inst_of(register).to_string());
        }
        match self.groups.get(register).map(|(k, _)| &self.nodes[*k]) {
            Some(Hang::Branch(inst)) => End::Port(inst.clone()),
            Some(Hang::Unsure) => End::Unsure,
            _ => End::Free,
        }
    }

    /// Rules 1 to 3 on a stage flop, with tree node ends taken as ports.
    pub fn stage(&self, flop: &StageFlop) -> Hang {
        let end = |register: &Option<String>| register.as_deref().map(|r| self.end(r)).unwrap_or(End::Free);
        hang_between(flop.point, &end(&flop.first), &end(&flop.last), &self.pins, self.reach)
    }
}

/// Whether a planned wire has a stage flop.
fn staged(plan: &Value, wire: &str) -> bool {
    segments(plan).iter().any(|(_, s)| s["wire"] == wire && ["from", "to"].iter().any(|end| stage_group(s[*end].as_str().unwrap()).is_some()))
}

/// The branch that plan.json gives a register: a partition port's register is on its own
/// partition's branch, an added group on the one `clock.branches` names, if any.
pub fn named_branch(plan: &Value, register: &str) -> Option<String> {
    if is_pin(register) {
        return Some(inst_of(register).to_string());
    }
    plan["clock"]["branches"][register].as_str().map(str::to_string)
}

/// The latency below the common point at the slow and fast corner: L and the fast latency at
/// the stage clock's source, X held to each corner's L beside a branch.
pub fn below(plan: &Value, on_branch: bool) -> (f64, f64) {
    let slow = plan["clock"]["latency_ps"]["slow"].as_f64().unwrap();
    let fast = plan["clock"]["latency_ps"]["fast"].as_f64().unwrap();
    if on_branch {
        let local = plan["options"]["local_latency_ps"].as_f64().unwrap();
        (local.min(slow), local.min(fast))
    } else {
        (slow, fast)
    }
}

/// Checks a segment's common point, both latencies and its clock penalty against the branches
/// of its two registers (None where a register hangs below the stage clock's source).
pub fn check_segment(plan: &Value, link: &str, s: &Value, launch: Option<&str>, capture: Option<&str>, failures: &mut Vec<String>) {
    let shared = match (launch, capture) {
        (Some(a), Some(b)) if a == b => Some(a),
        _ => None,
    };
    let what = format!("{} {} -> {}", link, s["from"].as_str().unwrap(), s["to"].as_str().unwrap());
    let want = shared.map(branch_point).unwrap_or_else(|| SOURCE.to_string());
    let point = s["common_point"].as_str().unwrap_or("");
    if point != want {
        failures.push(format!("{}: common point {}, expected {} (registers on {:?} and {:?})", what, point, want, launch, capture));
        return;
    }

    let (slow, fast) = below(plan, shared.is_some());
    for key in ["launch_latency_ps", "capture_latency_ps"] {
        for (corner, want) in [("slow", slow), ("fast", fast)] {
            let got = s[key][corner].as_f64().unwrap_or(f64::NAN);
            if (got - want).abs() > 0.05 {
                failures.push(format!("{}: {} {} is {}, expected {:.1}", what, key, corner, got, want));
            }
        }
    }
    for (key, latency) in [("slow_func", slow), ("slow_test", slow), ("fast_func", fast), ("fast_test", fast)] {
        let got = s["clock_penalty_ps"][key].as_f64().unwrap_or(f64::NAN);
        let want = (LATE - EARLY) * latency + SKEW;
        if (got - want).abs() > 0.05 {
            failures.push(format!("{}: clock_penalty_ps {} is {}, expected {:.2}", what, key, got, want));
        }
    }
}

/// `clock.branches` as written, in order, duplicates kept.
pub struct Pairs(pub Vec<(String, String)>);

impl<'de> Deserialize<'de> for Pairs {
    fn deserialize<D: Deserializer<'de>>(deserializer: D) -> Result<Pairs, D::Error> {
        struct Entries;
        impl<'de> Visitor<'de> for Entries {
            type Value = Pairs;
            fn expecting(&self, f: &mut fmt::Formatter) -> fmt::Result {
                f.write_str("an object of group names and instances")
            }
            fn visit_map<A: MapAccess<'de>>(self, mut map: A) -> Result<Pairs, A::Error> {
                let mut pairs = Vec::new();
                while let Some(entry) = map.next_entry::<String, String>()? {
                    pairs.push(entry);
                }
                Ok(Pairs(pairs))
            }
        }
        deserializer.deserialize_map(Entries)
    }
}

#[derive(Deserialize)]
struct Clock {
    branches: Pairs,
}

#[derive(Deserialize)]
struct Document {
    clock: Clock,
}

pub fn branch_pairs(text: &str) -> Vec<(String, String)> {
    let document: Document = serde_json::from_str(text).unwrap_or_else(|e| panic!("clock.branches: {}", e));
    document.clock.branches.0
}
