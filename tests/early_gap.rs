mod common;
mod gap;

use busplan::delay::{effective_capacitance, pi_model, CornerModel, Pessimism, Wire, RAMP_SHARE};
use busplan::model::Direction;
use busplan::stage::Line;
use gap::*;

/// One early model with its wire per layer and the wire the planner gives each direction.
struct Early {
    model: CornerModel,
    layers: [Wire; 6],
    planned: [Wire; 2],
}

struct Platform {
    share: Early,
    ceff: Early,
    horizontal: [bool; 6],
}

fn platform() -> Platform {
    let library = library("FF", &["INVBUF", "SEQ"]);
    let names = stage_cells(&read_stages("early_gap", "dmp_ceff_elmore"));
    let names: Vec<&str> = names.iter().map(|n| n.as_str()).collect();
    let model = |early_ceff: bool| CornerModel::build("fast", &library, &names, 20.0, Pessimism { early_ceff, ..Pessimism::default() }).unwrap();

    let technology = technology();
    let layer = |name: &str| technology.layer(name).unwrap();
    let horizontal = LAYERS.map(|name| layer(name).direction == Direction::Horizontal);
    let share_layers = LAYERS.map(|name| Wire::uncoupled(layer(name).resistance[0], layer(name).capacitance[0]));
    let ceff_layers = LAYERS.map(|name| Wire::uncoupled(layer(name).resistance[0], layer(name).capacitance_isolated[0]));

    // the planner's early wire on --layers M4-M7
    let range = |h: bool| (2..6).filter(move |&i| horizontal[i] == h);
    let pair = |h: bool| range(h).map(|i| share_layers[i]).min_by(|a, b| (a.r * a.c).total_cmp(&(b.r * b.c))).unwrap();
    let least = |h: bool| {
        Wire::uncoupled(
            range(h).map(|i| ceff_layers[i].r).fold(f64::INFINITY, f64::min),
            range(h).map(|i| ceff_layers[i].c).fold(f64::INFINITY, f64::min),
        )
    };
    Platform {
        share: Early { model: model(false), layers: share_layers, planned: [pair(true), pair(false)] },
        ceff: Early { model: model(true), layers: ceff_layers, planned: [least(true), least(false)] },
        horizontal,
    }
}

#[derive(Clone, Copy, PartialEq)]
enum Rc {
    /// each routed layer's length with that layer's wire
    Routed,
    /// the routed length on the planner's early wire of its direction
    Planned,
    /// the extracted R and C of the net, spread evenly
    Extracted,
}

fn line(platform: &Platform, early: &Early, stage: &Stage, rc: Rc) -> Line {
    let length: f64 = stage.lengths.iter().sum();
    let pieces: Vec<(f64, Wire)> = (0..6)
        .filter(|&i| stage.lengths[i] > 0.0)
        .map(|i| {
            let wire = match rc {
                Rc::Routed => early.layers[i],
                Rc::Planned => early.planned[if platform.horizontal[i] { 0 } else { 1 }],
                Rc::Extracted => Wire::uncoupled(stage.r_ext / length, stage.c_ext / length),
            };
            (stage.lengths[i], wire)
        })
        .collect();
    Line::new(&pieces)
}

struct Timed {
    delay: f64,
    slew: f64,
    cell: f64,
    wire: f64,
    wire_c: f64,
    elmore: f64,
    load: f64,
}

/// One stage of an early model from `slew` at the driver's input.
fn stage_of(platform: &Platform, early: &Early, stage: &Stage, rc: Rc, slew: f64) -> Timed {
    let model = &early.model;
    let driver = model.cell(&stage.cell).unwrap();
    let load = model.cells[model.cell(&stage.load_cell).unwrap()].input_cap_min;
    let geometry = line(platform, early, stage, rc);
    let (wire_c, wire_r, elmore) = geometry.early_span(0, geometry.points() - 1, load);
    let (delay, next) = model.stage_early(driver, slew, wire_c, wire_r, elmore, load);
    let wire = model.pessimism.early_elmore * elmore;
    Timed { delay, slew: next, cell: delay - wire, wire, wire_c, elmore, load }
}

/// Early arrival of a segment and its slew at the capture pin.
fn arrival(platform: &Platform, early: &Early, stages: &[Stage], rc: Rc) -> (f64, f64) {
    let mut slew = early.model.clock_slew;
    let mut total = 0.0;
    for stage in stages {
        let timed = stage_of(platform, early, stage, rc, slew);
        total += timed.delay;
        slew = timed.slew;
    }
    (total, slew)
}

fn opensta(stages: &[Stage]) -> f64 {
    stages.iter().map(|s| s.cell_delay + s.wire_delay).sum()
}

#[derive(Clone, Copy, Default)]
struct Split {
    opensta: f64,
    load: f64,
    slew: f64,
    edge: f64,
    factor: f64,
    wire: f64,
    rc: f64,
    model: f64,
}

impl Split {
    fn add(&mut self, other: &Split) {
        self.opensta += other.opensta;
        self.load += other.load;
        self.slew += other.slew;
        self.edge += other.edge;
        self.factor += other.factor;
        self.wire += other.wire;
        self.rc += other.rc;
        self.model += other.model;
    }

    fn parts(&self) -> f64 {
        self.load + self.slew + self.edge + self.factor + self.wire + self.rc
    }
}

/// The share model's stages of one segment on the routed layers and their split against
/// OpenSTA, one substitution at a time: the driver's table for OpenSTA's edge at the pin load
/// and a sixth of the wire instead of OpenSTA's cell delay at its Ceff, then at the model's
/// input slew, then the smaller edge, then the early factor; ln 2 of the extraction's Elmore
/// delay instead of OpenSTA's wire delay, then the model's Elmore delay on the routed layers.
fn split_share(platform: &Platform, stages: &[Stage], print: bool) -> Split {
    let early = &platform.share;
    let model = &early.model;
    let pessimism = model.pessimism;
    let mut slew = model.clock_slew;
    let mut total = Split::default();
    for (index, stage) in stages.iter().enumerate() {
        let timing = &model.cells[model.cell(&stage.cell).unwrap()];
        let timed = stage_of(platform, early, stage, Rc::Routed, slew);
        let early_load = timed.load + pessimism.early_wire_share * timed.wire_c;

        // OpenSTA times the launching flop at the ideal clock's transition, while its report
        // shows the clock pin's propagated slew
        let opensta_slew = if index == 0 { model.clock_slew } else { stage.in_slew };
        let at_load = edge_delay(timing, stage.rise, opensta_slew, early_load);
        let at_slew = edge_delay(timing, stage.rise, slew, early_load);
        let smaller = timing.early(slew, early_load).0;
        let elmore_ext = stage.elmore_ext + stage.r_ext * (stage.cap - stage.c_ext).max(0.0);

        let split = Split {
            opensta: stage.cell_delay + stage.wire_delay,
            load: at_load - stage.cell_delay,
            slew: at_slew - at_load,
            edge: smaller - at_slew,
            factor: (pessimism.early - 1.0) * smaller,
            wire: pessimism.early_elmore * elmore_ext - stage.wire_delay,
            rc: pessimism.early_elmore * (timed.elmore - elmore_ext),
            model: timed.delay,
        };
        assert!((split.opensta + split.parts() - split.model).abs() < 1e-6, "{}: split does not add up", stage.driver);
        if print {
            println!(
                "{:<22} {:<19} {:>6.1} {:>5.1} {:>5.1} {:>5.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1}",
                stage.driver,
                stage.cell,
                stage.lengths.iter().sum::<f64>(),
                stage.cap,
                stage.ceff,
                early_load,
                opensta_slew,
                slew,
                stage.cell_delay,
                timed.cell,
                stage.driver_slew,
                stage.wire_delay,
                elmore_ext,
                timed.wire,
            );
        }
        total.add(&split);
        slew = timed.slew;
    }
    total
}

#[test]
fn share_model_against_opensta_stage_by_stage() {
    let platform = platform();
    let stages = read_stages("early_gap", "dmp_ceff_elmore");
    let arnoldi = read_stages("early_gap", "arnoldi");
    assert!(!stages.is_empty() && !arnoldi.is_empty(), "no stage rows");

    for (name, (share, ceff)) in LAYERS.iter().zip(platform.share.layers.iter().zip(platform.ceff.layers.iter())) {
        println!("# {}: r {:.4} kOhm/um, c {:.4} fF/um at minimum spacing, {:.4} fF/um isolated", name, share.r, share.c, ceff.c);
    }
    println!(
        "{:<22} {:<19} {:>6} {:>5} {:>5} {:>5} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6}",
        "driver", "cell", "um", "C", "Ceff", "C_mod", "s_in", "s_mod", "cell", "cell_m", "s_drv", "wire", "elm_x", "wire_m"
    );
    let mut summary = Vec::new();
    for segment in segments(&stages) {
        let split = split_share(&platform, &segment, true);
        println!();
        summary.push((segment[0].launch.clone(), split, segment));
    }

    // a: pin load and c/6 against OpenSTA's Ceff, b: the model's input slew, c: the smaller
    // edge, d: the early factor, e: ln 2 Elmore against OpenSTA's wire delay, f: the model's RC
    // on the routed layers against the extraction; gap = OpenSTA - model = -(a + ... + f)
    println!(
        "{:<22} {:>7} {:>7} {:>7} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>7} {:>6}",
        "segment (launch)", "OpenSTA", "arnoldi", "routed", "gap", "a", "b", "c", "d", "e", "f", "planned", "gap"
    );
    let mut sum = Split::default();
    for (launch, split, segment) in &summary {
        let arnoldi_total = opensta(&arnoldi.iter().filter(|s| &s.launch == launch).cloned().collect::<Vec<_>>());
        let (planned, _) = arrival(&platform, &platform.share, segment, Rc::Planned);
        println!(
            "{:<22} {:>7.1} {:>7.1} {:>7.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>7.1} {:>6.1}",
            launch,
            split.opensta,
            arnoldi_total,
            split.model,
            split.opensta - split.model,
            -split.load,
            -split.slew,
            -split.edge,
            -split.factor,
            -split.wire,
            -split.rc,
            planned,
            split.opensta - planned
        );
        sum.add(split);
        assert!(planned <= split.opensta, "{}: share model on its pair {:.1} ps above OpenSTA {:.1} ps", launch, planned, split.opensta);
    }
    let n = summary.len() as f64;
    println!(
        "{:<22} {:>7.1} {:>7} {:>7.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1}",
        "mean",
        sum.opensta / n,
        "",
        sum.model / n,
        (sum.opensta - sum.model) / n,
        -sum.load / n,
        -sum.slew / n,
        -sum.edge / n,
        -sum.factor / n,
        -sum.wire / n,
        -sum.rc / n
    );
}

#[test]
fn ceff_early_model_stays_below_opensta_on_routed_segments() {
    let platform = platform();
    let stages = read_stages("early_gap", "dmp_ceff_elmore");
    assert!(!stages.is_empty(), "no stage rows");
    let early = &platform.ceff;
    let model = &early.model;

    println!(
        "{:<22} {:>5} {:>5} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6}",
        "driver", "Ceff", "C_mod", "s_in", "s_mod", "cell", "cell_m", "wire", "wire_m", "s_load", "s_ldm"
    );
    let mut failures = Vec::new();
    let mut rows = Vec::new();
    for segment in segments(&stages) {
        // stage by stage on the extracted RC, which leaves the stage model alone; the slews are
        // not checked, because OpenSTA takes a driver's slew from its own waveform, which can
        // come out a few percent under the table's
        let mut slew = model.clock_slew;
        for stage in &segment {
            let timed = stage_of(&platform, early, stage, Rc::Extracted, slew);
            let driver = model.cell(&stage.cell).unwrap();
            let (near, r_pi, far) = pi_model(stage.r_ext, stage.c_ext, timed.elmore, timed.load);
            let near_slew = model.cells[driver].early_over(slew, near).1;
            let ceff = effective_capacitance(near, r_pi, far, near_slew / RAMP_SHARE / 2.0).min(near + far);
            println!(
                "{:<22} {:>5.2} {:>5.2} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1}",
                stage.driver, stage.ceff, ceff, stage.in_slew, slew, stage.cell_delay, timed.cell, stage.wire_delay, timed.wire, stage.load_slew, timed.slew
            );
            slew = timed.slew;
        }
        println!();

        let capture = model.cell(&segment.last().unwrap().load_cell).unwrap();
        let sta = opensta(&segment);
        let sta_hold = segment.last().unwrap().hold;
        let mut row = (segment[0].launch.clone(), sta, sta_hold, Vec::new());
        for (rc, view) in [(Rc::Extracted, "extracted"), (Rc::Routed, "routed"), (Rc::Planned, "planned")] {
            let (delay, slew) = arrival(&platform, early, &segment, rc);
            let hold = model.hold_bound(capture, slew);
            if delay > sta {
                failures.push(format!("{} ({}): {:.1} ps above OpenSTA's {:.1} ps", segment[0].launch, view, delay, sta));
            }
            if delay - hold > sta - sta_hold {
                failures.push(format!("{} ({}): arrival less hold {:.1} ps above OpenSTA's {:.1} ps", segment[0].launch, view, delay - hold, sta - sta_hold));
            }
            row.3.push((delay, hold));
        }
        rows.push(row);
    }

    // the share model on the same extracted RC and as planned
    let share: Vec<(f64, f64)> = segments(&stages)
        .iter()
        .map(|s| (arrival(&platform, &platform.share, s, Rc::Extracted).0, arrival(&platform, &platform.share, s, Rc::Planned).0))
        .collect();
    println!(
        "{:<22} {:>7} {:>5} {:>9} {:>5} {:>9} {:>5} {:>9} {:>5} {:>9} {:>9}",
        "segment (launch)", "OpenSTA", "hold", "extracted", "hold", "routed", "hold", "planned", "hold", "share ext", "share pl."
    );
    for ((launch, sta, sta_hold, figures), (extracted, planned)) in rows.iter().zip(share) {
        print!("{:<22} {:>7.1} {:>5.1}", launch, sta, sta_hold);
        for (delay, hold) in figures {
            print!(" {:>9.1} {:>5.1}", delay, hold);
        }
        println!(" {:>9.1} {:>9.1}", extracted, planned);
    }
    assert!(failures.is_empty(), "the ceff early model is above OpenSTA:\n{}", failures.join("\n"));
}
