mod common;
mod gap;

use busplan::delay::{CornerModel, Pessimism, Wire};
use busplan::stage::Line;
use gap::*;

const LATE_DERATE: f64 = 1.05;

struct Platform {
    model: CornerModel,
    wires: [Wire; 6],
}

fn platform() -> Platform {
    let library = library("SS", &["INVBUF", "SEQ", "SIMPLE"]);
    let names = stage_cells(&read_stages("late_gap", "dmp_ceff_elmore"));
    let names: Vec<&str> = names.iter().map(|n| n.as_str()).collect();
    // the split below is that of the bound stage model
    let model = CornerModel::build("slow", &library, &names, 30.0, Pessimism { ceff: false, ..Pessimism::default() }).unwrap();

    let technology = technology();
    let wires = LAYERS.map(|name| {
        let layer = technology.layer(name).unwrap();
        Wire { r: layer.resistance[0], c: layer.capacitance[0], k: layer.coupling[0] }
    });
    Platform { model, wires }
}

/// Late model of one stage on the routed lengths, with every layer's own wire and the C per um
/// scaled by `c_scale`.
fn line(platform: &Platform, stage: &Stage, c_scale: f64) -> Line {
    let pieces: Vec<(f64, Wire)> = stage
        .lengths
        .iter()
        .zip(platform.wires.iter())
        .filter(|(length, _)| **length > 0.0)
        .map(|(&length, wire)| (length, Wire { c: wire.c * c_scale, ..*wire }))
        .collect();
    Line::new(&pieces)
}

fn routed_length(stage: &Stage) -> f64 {
    stage.lengths.iter().sum()
}

#[derive(Clone, Copy, Default, Debug)]
struct Split {
    opensta: f64,
    total_load: f64,
    slew: f64,
    opensta_vs_elmore: f64,
    far_coupling_and_r: f64,
    capacitance: f64,
    edges: f64,
    model: f64,
}

impl Split {
    fn add(&mut self, other: &Split) {
        self.opensta += other.opensta;
        self.total_load += other.total_load;
        self.slew += other.slew;
        self.opensta_vs_elmore += other.opensta_vs_elmore;
        self.far_coupling_and_r += other.far_coupling_and_r;
        self.capacitance += other.capacitance;
        self.edges += other.edges;
        self.model += other.model;
    }

    fn parts(&self) -> f64 {
        self.total_load + self.slew + self.opensta_vs_elmore + self.far_coupling_and_r + self.capacitance + self.edges
    }
}

/// The model's stages of one segment and their split against OpenSTA, one substitution at a
/// time: OpenSTA's cell delay, then the table at the total extracted load, at the model's input
/// slew, at the model's load and as the worst edge; OpenSTA's wire delay, then the extraction's
/// Elmore delay, the model's Elmore with the extraction's C per um, and with the model's.
fn split_segment(platform: &Platform, stages: &[Stage], print: bool) -> Split {
    let model = &platform.model;
    let mut slew = model.clock_slew;
    let mut total = Split::default();
    for stage in stages {
        let driver = model.cell(&stage.cell).unwrap();
        let load = model.cells[model.cell(&stage.load_cell).unwrap()].input_cap;
        let timing = &model.cells[driver];

        let points = line(platform, stage, 1.0).points() - 1;
        let c_scale = stage.c_ext / line(platform, stage, 1.0).late(0, points, 0.0).0.max(1e-9);
        let (wire_c, wire_r, late) = line(platform, stage, 1.0).late(0, points, load);
        let (_, _, late_ext_c) = line(platform, stage, c_scale).late(0, points, load);
        let result = model.stage_late(driver, slew, wire_c, wire_r, late, load);

        let cell_total = edge_delay(timing, stage.rise, stage.in_slew, stage.cap);
        let cell_slew = edge_delay(timing, stage.rise, slew, stage.cap);
        let cell_model_load = edge_delay(timing, stage.rise, slew, wire_c + load);
        let pin_ext = (stage.cap - stage.c_ext).max(0.0);
        let elmore_ext = stage.elmore_ext + stage.r_ext * pin_ext;

        let split = Split {
            opensta: stage.cell_delay + stage.wire_delay,
            total_load: cell_total - stage.cell_delay,
            slew: cell_slew - cell_total,
            opensta_vs_elmore: elmore_ext - stage.wire_delay,
            far_coupling_and_r: late_ext_c - elmore_ext,
            capacitance: (cell_model_load - cell_slew) + (late - late_ext_c),
            edges: result.cell_delay - cell_model_load,
            model: result.delay(),
        };
        assert!((split.opensta + split.parts() - split.model).abs() < 1e-6);
        if print {
            println!(
                "{:<22} {:<19} {:>6.1} {:>5.1} {:>5.1} {:>5.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1}",
                stage.driver,
                stage.cell,
                routed_length(stage),
                stage.cap,
                stage.ceff,
                wire_c + load,
                stage.in_slew,
                slew,
                stage.cell_delay,
                result.cell_delay,
                stage.driver_slew,
                result.driver_slew,
                stage.wire_delay,
                elmore_ext,
                result.wire_delay,
                stage.load_slew,
                result.load_slew,
            );
        }
        total.add(&split);
        slew = result.load_slew;
    }
    total
}

/// Late arrival of a segment with one change to the model: the ceff stage model, the driver at
/// OpenSTA's effective capacitance, the extraction's C per um, the load slew as the root sum of squares of driver
/// slew and ln 9 Elmore, no coupling share at the far end, or the rise and fall paths timed
/// apart instead of the worse edge of every cell.
fn variant(platform: &Platform, stages: &[Stage], change: &str) -> f64 {
    if change == "edge paths" {
        return edge_path(platform, stages, true).max(edge_path(platform, stages, false));
    }
    let mut model = platform.model.clone();
    model.pessimism.ceff = change == "ceff";
    let model = &model;
    let mut slew = model.clock_slew;
    let mut arrival = 0.0;
    for stage in stages {
        let driver = model.cell(&stage.cell).unwrap();
        let load = model.cells[model.cell(&stage.load_cell).unwrap()].input_cap;
        let bare = line(platform, stage, 1.0);
        let scale = if change == "extracted C" { stage.c_ext / bare.late(0, bare.points() - 1, 0.0).0.max(1e-9) } else { 1.0 };
        let mut wires = platform.wires;
        if change == "no far coupling" {
            for wire in wires.iter_mut() {
                wire.k = 0.0;
            }
        }
        let shifted = Platform { model: model.clone(), wires };
        let geometry = line(&shifted, stage, scale);
        let (wire_c, wire_r, late) = geometry.late(0, geometry.points() - 1, load);
        let mut result = model.stage_late(driver, slew, wire_c, wire_r, late, load);
        if change == "OpenSTA Ceff" {
            result.cell_delay = model.cells[driver].late(slew, stage.ceff).0;
        }
        if change == "rss slew" {
            result.load_slew = (result.driver_slew.powi(2) + (model.pessimism.elmore_slew * late).powi(2)).sqrt();
        }
        arrival += result.delay();
        slew = result.load_slew;
    }
    arrival
}

/// Late arrival of a segment along one edge sequence, from `rise` at the launching flop's
/// output, with each cell's tables for the edge it drives.
fn edge_path(platform: &Platform, stages: &[Stage], rise: bool) -> f64 {
    let model = &platform.model;
    let mut slew = model.clock_slew;
    let mut arrival = 0.0;
    let mut edge = rise;
    for (i, stage) in stages.iter().enumerate() {
        let timing = &model.cells[model.cell(&stage.cell).unwrap()];
        if i > 0 && timing.inverting {
            edge = !edge;
        }
        let load = model.cells[model.cell(&stage.load_cell).unwrap()].input_cap;
        let geometry = line(platform, stage, 1.0);
        let (wire_c, _, late) = geometry.late(0, geometry.points() - 1, load);
        let arc = &timing.arcs[0];
        let (delay, driver_slew) = if edge {
            (arc.rise.lookup(slew, wire_c + load), arc.rise_slew.lookup(slew, wire_c + load))
        } else {
            (arc.fall.lookup(slew, wire_c + load), arc.fall_slew.lookup(slew, wire_c + load))
        };
        arrival += delay + late;
        slew = model.pessimism.ramp * driver_slew + model.pessimism.elmore_slew * late;
    }
    arrival
}

#[test]
fn late_model_bounds_opensta_on_routed_segments() {
    let platform = platform();
    let stages = read_stages("late_gap", "dmp_ceff_elmore");
    let arnoldi = read_stages("late_gap", "arnoldi");
    assert!(!stages.is_empty(), "no stage rows");

    for (name, wire) in LAYERS.iter().zip(platform.wires.iter()).filter(|(name, _)| ["M4", "M5"].contains(name)) {
        println!("# {}: r {:.4} kOhm/um, c {:.4} fF/um, k {:.3}", name, wire.r, wire.c, wire.k);
    }
    println!(
        "{:<22} {:<19} {:>6} {:>5} {:>5} {:>5} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6}",
        "driver", "cell", "um", "C", "Ceff", "C_mod", "s_in", "s_mod", "cell", "cell_m", "s_drv", "s_drvm", "wire", "elm_x", "wire_m", "s_load", "s_ldm"
    );
    let mut summary = Vec::new();
    for segment in segments(&stages) {
        let split = split_segment(&platform, &segment, true);
        println!();
        let launch = segment[0].launch.clone();
        let arnoldi_total: f64 = arnoldi.iter().filter(|s| s.launch == launch).map(|s| s.cell_delay + s.wire_delay).sum();
        summary.push((launch, split, arnoldi_total, segment));
    }

    println!(
        "{:<22} {:>7} {:>7} {:>7} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6}",
        "segment (launch)", "OpenSTA", "arnoldi", "model", "gap", "a", "b", "c_sta", "c_far", "d", "e"
    );
    let mut sum = Split::default();
    for (launch, split, arnoldi_total, _) in &summary {
        println!(
            "{:<22} {:>7.1} {:>7.1} {:>7.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1}",
            launch,
            split.opensta,
            arnoldi_total,
            split.model,
            split.model - split.opensta,
            split.total_load,
            split.slew,
            split.opensta_vs_elmore,
            split.far_coupling_and_r,
            split.capacitance,
            split.edges
        );
        sum.add(split);
        assert!(split.model >= split.opensta, "{}: model {:.1} ps below OpenSTA {:.1} ps", launch, split.model, split.opensta);
    }
    let n = summary.len() as f64;
    println!(
        "{:<22} {:>7.1} {:>7} {:>7.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1} {:>6.1}",
        "mean",
        sum.opensta / n,
        "",
        sum.model / n,
        (sum.model - sum.opensta) / n,
        sum.total_load / n,
        sum.slew / n,
        sum.opensta_vs_elmore / n,
        sum.far_coupling_and_r / n,
        sum.capacitance / n,
        sum.edges / n
    );

    println!();
    let changes = ["none", "edge paths", "OpenSTA Ceff", "rss slew", "extracted C", "no far coupling"];
    print!("{:<22} {:>7}", "segment (launch) x1.05", "OpenSTA");
    for change in changes {
        print!(" {:>15}", change);
    }
    println!();
    for (launch, split, _, segment) in &summary {
        print!("{:<22} {:>7.1}", launch, LATE_DERATE * split.opensta);
        for change in changes {
            print!(" {:>15.1}", LATE_DERATE * variant(&platform, segment, change));
        }
        println!();
    }
}

#[test]
fn ceff_model_bounds_opensta_on_routed_segments() {
    let platform = platform();
    let stages = read_stages("late_gap", "dmp_ceff_elmore");
    assert!(!stages.is_empty(), "no stage rows");
    println!("{:<22} {:>7} {:>7} {:>7} {:>6}", "segment (launch)", "OpenSTA", "bound", "ceff", "margin");
    for segment in segments(&stages) {
        let opensta: f64 = segment.iter().map(|s| s.cell_delay + s.wire_delay).sum();
        let bound = split_segment(&platform, &segment, false).model;
        let ceff = variant(&platform, &segment, "ceff");
        println!("{:<22} {:>7.1} {:>7.1} {:>7.1} {:>6.1}", segment[0].launch, opensta, bound, ceff, ceff - opensta);
        assert!(ceff <= bound + 1e-9, "{}: ceff {:.1} ps above bound {:.1} ps", segment[0].launch, ceff, bound);
        assert!(ceff >= opensta, "{}: ceff {:.1} ps below OpenSTA {:.1} ps", segment[0].launch, ceff, opensta);
    }
}
