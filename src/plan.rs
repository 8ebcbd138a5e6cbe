use crate::corridor::{self, Corridor, Request, RouteGrid};
use crate::credit;
use crate::delay::{self, CellTiming, CornerModel, Pessimism, Role, Wire};
use crate::fingerprint::sha256_hex;
use crate::geom::{Dbu, Orient, Point};
use crate::grid::{Grid, SiteRow, Sites};
use crate::model::{
    BusClass, CellClass, Change, ClockRecord, Corner, DelayKind, Endpoint, Error, Inputs, LinkPlan, LinkStatus, LoopCheck, NetGuide,
    PinDirection, Plan, PortBudget, ResetCheck, Result, Sdc, SegmentTiming, TreeNode, TreePlan, WireCell, WirePlan,
};
use crate::stage::{Anchor, Line, ModeLimits, Problem, Sink, Solution, Source};
use crate::tree::{self, Child, EdgeStages, Tree};
use std::collections::{BTreeMap, BTreeSet};

/// Planning parameters that are not command-line options.
#[derive(Clone, Debug)]
pub struct Settings {
    pub pessimism: Pessimism,
    /// clock transition at stage flops, ps, slow and fast corner
    pub clock_slew: [f64; 2],
    pub max_slew: f64,
    pub candidate_step_um: f64,
    pub max_span_um: f64,
    pub labels_per_node: usize,
    /// grid cells each side of a corridor cell whose rows may hold its cells
    pub window_cells: usize,
    /// stage counts tried beyond the fewest
    pub extra_stages: u32,
    /// candidate entries a short wire gets by repeating its points, and the most copies of one
    pub min_candidates: usize,
    pub max_copies: usize,
    /// copies of the first point of a balanced branch
    pub near_source_copies: usize,
    /// longest run of hold cells at one point
    pub hold_run: usize,
    pub corridor: corridor::Settings,
}

impl Default for Settings {
    fn default() -> Settings {
        Settings {
            pessimism: Pessimism::default(),
            clock_slew: [30.0, 20.0],
            max_slew: 120.0,
            candidate_step_um: 20.0,
            max_span_um: 500.0,
            labels_per_node: 4,
            window_cells: 2,
            extra_stages: 3,
            min_candidates: 16,
            max_copies: 16,
            near_source_copies: 8,
            hold_run: 48,
            corridor: corridor::Settings::default(),
        }
    }
}

pub fn run(inputs: &Inputs) -> Result<Plan> {
    run_with(inputs, &Settings::default())
}

#[derive(Clone, Debug)]
struct CellInfo {
    name: String,
    width: Dbu,
    area: f64,
    input: Vec<String>,
    output: String,
    clock: Option<String>,
    inverting: bool,
}

struct Cells {
    info: Vec<CellInfo>,
    repeaters: Vec<usize>,
    flops: Vec<usize>,
    node_flop: usize,
    port_driver: usize,
    or: BTreeMap<usize, usize>,
}

fn select_cells(inputs: &Inputs) -> Result<Cells> {
    let slow = inputs.library(Corner::Slow);
    let fast = inputs.library(Corner::Fast);
    let usable = |name: &str| fast.cell(name).is_some() && inputs.design.macros.contains_key(name);
    let mut info = Vec::new();
    let mut push = |cell: &crate::model::LibCell| -> usize {
        let m = &inputs.design.macros[&cell.name];
        let (input, output, clock) = match &cell.class {
            CellClass::Buffer { input, output } | CellClass::Inverter { input, output } => (vec![input.clone()], output.clone(), None),
            CellClass::Or { inputs, output } => (inputs.clone(), output.clone(), None),
            CellClass::Flop { clock, data, output, .. } => (vec![data.clone()], output.clone(), Some(clock.clone())),
            CellClass::Other => (vec![], String::new(), None),
        };
        let area = inputs.technology.um(m.width) * inputs.technology.um(m.height);
        info.push(CellInfo { name: cell.name.clone(), width: m.width, area, input, output, clock, inverting: cell.class.inverts() });
        info.len() - 1
    };

    fn spread(mut cells: Vec<&crate::model::LibCell>) -> Vec<&crate::model::LibCell> {
        cells.sort_by(|a, b| a.area.partial_cmp(&b.area).unwrap().then(a.name.cmp(&b.name)));
        let n = cells.len();
        let mut pick: Vec<usize> = if n <= 3 { (0..n).collect() } else { vec![0, n / 2, n - 1] };
        pick.dedup();
        pick.into_iter().map(|i| cells[i]).collect()
    }
    // clock buffers and inverters stay with the clock tree
    let data = |c: &&crate::model::LibCell| usable(&c.name) && !c.name.starts_with("CK");
    let buffers = spread(slow.usable(|c| matches!(c, CellClass::Buffer { .. })).filter(data).collect());
    let inverters = spread(slow.usable(|c| matches!(c, CellClass::Inverter { .. })).filter(data).collect());
    let mut flops: Vec<_> = slow.usable(|c| matches!(c, CellClass::Flop { .. })).filter(|c| usable(&c.name)).collect();
    flops.sort_by(|a, b| a.area.partial_cmp(&b.area).unwrap().then(a.name.cmp(&b.name)));
    if buffers.is_empty() || flops.is_empty() {
        return Err(Error::input("the Liberty has no usable buffer or stage flop in both corners and the LEFs"));
    }

    let repeaters = buffers.iter().chain(inverters.iter()).map(|c| push(c)).collect();
    let flop_ids: Vec<usize> = flops.iter().map(|c| push(c)).collect();
    let port_driver = flop_ids[0];
    // an inverting node flop is allowed: the edges it drives then carry an odd inversion count
    let node_flop = flops.iter().zip(&flop_ids).find(|(c, _)| !c.class.inverts()).map_or(flop_ids[0], |(_, &i)| i);
    let mut or = BTreeMap::new();
    for n in 2..=4 {
        let best = slow
            .usable(|c| matches!(c, CellClass::Or { inputs, .. } if inputs.len() == n))
            .filter(|c| usable(&c.name))
            .min_by(|a, b| a.area.partial_cmp(&b.area).unwrap().then(a.name.cmp(&b.name)));
        if let Some(c) = best {
            or.insert(n, push(c));
        }
    }
    Ok(Cells { info, repeaters, flops: flop_ids, node_flop, port_driver, or })
}

/// The clock assumption of every check: one common point at the stage clock's source, and the
/// same top-level latency at every sink of the top tree (partition clock pins and stage flops).
// common_point and from_sdc go into plan.json once the link record has a segment list
#[allow(dead_code)]
#[derive(Clone, Debug)]
struct ClockModel {
    common_point: String,
    /// slow and fast corner
    latency: [f64; 2],
    from_sdc: bool,
    /// where each corner's latency came from
    source: [String; 2],
}

struct Ctx<'a> {
    inputs: &'a Inputs,
    settings: &'a Settings,
    cells: Cells,
    slow: CornerModel,
    fast: CornerModel,
    /// horizontal and vertical wire of the late (setup) model, on the layers of --layers with
    /// the largest RC product, and of the early (hold) model, on those with the smallest (share)
    /// or at the least resistance and isolated capacitance of the direction (ceff)
    late: [Wire; 2],
    early: [Wire; 2],
    /// the early pair, which the guides name
    layers: [String; 2],
    grid: Grid,
    route: RouteGrid,
    sites: Sites,
    /// um2 per grid cell that added cells may still take within the row share
    room: Vec<f64>,
    site_area: f64,
    clock: ClockModel,
    modes: Vec<ModeInfo>,
    /// partition ports by INST/PORT: the driver cell of an output, the sink of an input
    port_drivers: BTreeMap<String, usize>,
    port_sinks: BTreeMap<String, Sink>,
    /// INST/PORT of every partition port end, and whether its Liberty view was given
    views: BTreeMap<String, bool>,
    /// by INST/PORT, the figures of the ports timed by their view
    port_checks: BTreeMap<String, ViewFigures>,
    /// repeaters that may be stacked as hold delay
    hold_cells: Vec<usize>,
}

#[derive(Clone, Debug)]
struct ModeInfo {
    name: String,
    period: f64,
    setup_uncertainty: f64,
    hold_uncertainty: f64,
    late: f64,
    early: f64,
}

/// Figures of a port timed by its partition view. An output has its largest clock-to-output at
/// no load at slow (`late`) and its smallest at each corner (`early`); an input has its setup
/// requirement at slow and its hold requirement at each corner.
#[derive(Clone, Copy, Debug, PartialEq)]
struct ViewFigures {
    late: f64,
    early: [f64; 2],
    /// an input's smallest pin capacitance at slow
    slow_min_cap: f64,
}

/// End of a planned wire at a partition port, with its budget.
#[derive(Clone, Debug)]
struct PortEnd {
    endpoint: Endpoint,
    master: String,
    /// P of the partition's clock less the port's max delay
    internal: f64,
    max: f64,
    min: f64,
    /// the partition SDC's own uncertainty on the port's clock
    uncertainty: crate::model::Uncertainty,
    view: Option<ViewFigures>,
}

/// One wire to plan: a bus, a branch of a balanced bus or a tree edge.
#[derive(Clone, Debug)]
struct Wiring {
    id: String,
    bus: String,
    width: u32,
    from: Point,
    to: Point,
    source_port: Option<PortEnd>,
    sink_port: Option<PortEnd>,
    source: Source,
    sink: Sink,
    source_extra_load: f64,
    first_within_um: Option<f64>,
    /// names of the registers at both ends, for the segment records
    from_name: String,
    to_name: String,
    invert: bool,
    /// copies of the first candidate point, for extra stages near the source
    near_source: usize,
    /// partition instance and clock pin that a flop right after the source (a partition
    /// output, through repeaters only) may hang on, and the same for one right before the
    /// sink (a partition input)
    source_clock: Option<(String, Point)>,
    sink_clock: Option<(String, Point)>,
    /// common point of the segment with no stage, for a tree node flop beside a partition
    direct_anchor: Anchor,
}

/// The partition's own setup and hold uncertainty beyond the top level's in mode `m`.
fn view_extra(m: &ModeInfo, partition: &crate::model::Uncertainty) -> [f64; 2] {
    [(partition.setup - m.setup_uncertainty).max(0.0), (partition.hold - m.hold_uncertainty).max(0.0)]
}

fn err_at(bus: &str, message: impl Into<String>) -> Error {
    Error::input(format!("bus {}: {}", bus, message.into()))
}

impl<'a> Ctx<'a> {
    fn new(inputs: &'a Inputs, settings: &'a Settings) -> Result<Ctx<'a>> {
        let cells = select_cells(inputs)?;
        let names: Vec<&str> = cells.info.iter().map(|c| c.name.as_str()).collect();
        let mut pessimism = settings.pessimism;
        pessimism.ceff = inputs.options.stage_model != "bound";
        pessimism.early_ceff = inputs.options.early_model != "share";
        let mut slow = CornerModel::build("slow", inputs.library(Corner::Slow), &names, settings.clock_slew[0], pessimism)?;
        let mut fast = CornerModel::build("fast", inputs.library(Corner::Fast), &names, settings.clock_slew[1], pessimism)?;
        // room is counted in row sites, so a cell takes its LEF area
        for (k, info) in cells.info.iter().enumerate() {
            slow.cells[k].area = info.area;
            fast.cells[k].area = info.area;
        }

        let options = &inputs.options;
        let layers = inputs
            .technology
            .layer_range(&options.layer_low, &options.layer_high)
            .ok_or_else(|| Error::usage(format!("--layers {}-{}: unknown layer", options.layer_low, options.layer_high)))?;
        // ties go to the lower layer
        let product = |l: &crate::model::Layer| l.resistance[0] * l.capacitance[0];
        let pick = |dir: crate::model::Direction, largest: bool| {
            let mut found: Option<&crate::model::Layer> = None;
            for &layer in layers.iter().filter(|l| l.direction == dir) {
                let better = found.map_or(true, |f| if largest { product(layer) > product(f) } else { product(layer) < product(f) });
                if better {
                    found = Some(layer);
                }
            }
            found
        };
        let pair = |largest: bool| -> Result<[&crate::model::Layer; 2]> {
            let h = pick(crate::model::Direction::Horizontal, largest).ok_or_else(|| Error::input("no horizontal routing layer in --layers"))?;
            let v = pick(crate::model::Direction::Vertical, largest).ok_or_else(|| Error::input("no vertical routing layer in --layers"))?;
            Ok([h, v])
        };
        let wire = |l: &crate::model::Layer| Wire { r: l.resistance[0], c: l.capacitance[0], k: l.coupling[0] };
        let (late_pair, early_pair) = (pair(true)?, pair(false)?);
        let late = late_pair.map(wire);
        // The bit that sets hold may run with no neighbour and on any layer of the range, so the
        // ceff early model takes each direction's least resistance and least isolated capacitance.
        let least = |dir: crate::model::Direction| {
            let of_dir = || layers.iter().filter(move |l| l.direction == dir);
            Wire::uncoupled(
                of_dir().map(|l| l.resistance[0]).fold(f64::INFINITY, f64::min),
                of_dir().map(|l| l.capacitance_isolated[0]).fold(f64::INFINITY, f64::min),
            )
        };
        let early = if pessimism.early_ceff {
            [least(crate::model::Direction::Horizontal), least(crate::model::Direction::Vertical)]
        } else {
            early_pair.map(wire)
        };
        let layer_names = early_pair.map(|l| l.name.clone());

        let sites = Sites::build(&inputs.design, &inputs.technology)?;
        let grid = Grid::build(&inputs.design, &inputs.technology, options, &sites)?;
        let mut route = RouteGrid::open(grid.nx, grid.ny, 0);
        route.blocked = grid.blocked.clone();
        route.cap_h = grid.edge_h.clone();
        route.cap_v = grid.edge_v.clone();
        let site_area = sites.rows.first().map_or(0.0, |r| inputs.technology.um(r.step) * inputs.technology.um(r.height));
        let room = grid.free_sites.iter().map(|&n| n as f64 * site_area * options.row_share).collect();

        let mut modes = Vec::new();
        for sdc in &inputs.modes {
            let u = sdc.uncertainty_of(&inputs.buses.clock);
            modes.push(ModeInfo {
                name: sdc.name.clone(),
                period: inputs.period(sdc)?,
                setup_uncertainty: u.setup,
                hold_uncertainty: u.hold,
                late: sdc.derate_late,
                early: sdc.derate_early,
            });
        }
        if modes.is_empty() {
            return Err(Error::input("no mode SDC"));
        }

        let mut ctx = Ctx {
            inputs,
            settings,
            cells,
            slow,
            fast,
            late,
            early,
            layers: layer_names,
            grid,
            route,
            sites,
            room,
            site_area,
            clock: ClockModel { common_point: String::new(), latency: [0.0; 2], from_sdc: false, source: Default::default() },
            modes,
            port_drivers: BTreeMap::new(),
            port_sinks: BTreeMap::new(),
            views: BTreeMap::new(),
            port_checks: BTreeMap::new(),
            hold_cells: Vec::new(),
        };
        ctx.hold_cells = ctx.cells.repeaters.clone();
        ctx.port_views()?;
        ctx.clock = ctx.clock_model()?;
        Ok(ctx)
    }

    /// Drivers and loads of every partition port a bus touches. A port whose master has a cell
    /// in the Liberty of both corners is timed by that view: an output by its clock-to-output
    /// arcs, an input by its pin capacitance and max_transition. Without a view, an output
    /// is driven by the smallest stage flop and an input loads the largest stage flop's D pin.
    fn port_views(&mut self) -> Result<()> {
        let inputs = self.inputs;
        let stand_in_cap = self.cells.flops.iter().map(|&f| self.slow.cells[f].input_cap).fold(0.0, f64::max);
        let stand_in_transition = inputs.library(Corner::Slow).default_max_transition.unwrap_or(f64::INFINITY);

        // check times of the registers a view may stand for, without the views and macros
        let design = &inputs.design;
        let blocks: BTreeSet<String> = design.floorplan.components.iter().filter(|c| design.master_of(c).is_some_and(|m| m.is_block())).map(|c| c.master.clone()).collect();
        let skip = |name: &str| blocks.contains(name);
        let bounds = [CellTiming::check_time_bounds(inputs.library(Corner::Slow), &skip), CellTiming::check_time_bounds(inputs.library(Corner::Fast), &skip)];
        for bus in &inputs.buses.buses {
            for (ends, output) in [(&bus.from, true), (&bus.to, false)] {
                for endpoint in ends {
                    let key = endpoint.to_string();
                    if self.views.contains_key(&key) {
                        continue;
                    }
                    let master = inputs.design.floorplan.component(&endpoint.inst).map(|c| c.master.clone()).unwrap_or_default();
                    // every bit pin of the port that the view has, or the bus as one pin
                    let view = |corner: Corner| -> Option<(&crate::model::LibCell, Vec<String>)> {
                        let cell = inputs.library(corner).cell(&master)?;
                        if cell.pin(&endpoint.port).is_some() {
                            return Some((cell, vec![endpoint.port.clone()]));
                        }
                        let bits: Vec<String> = (0..bus.width).map(|b| endpoint.bit_pin(bus.width.max(2), b)).filter(|p| cell.pin(p).is_some()).collect();
                        (!bits.is_empty()).then_some((cell, bits))
                    };
                    let (slow, fast) = (view(Corner::Slow), view(Corner::Fast));
                    let given = match (&slow, &fast) {
                        (Some(_), Some(_)) => true,
                        (None, None) => false,
                        _ => {
                            return Err(Error::input(format!(
                                "partition view of {} has port {} at one corner only; give its Liberty with both --lib-slow and --lib-fast",
                                master, endpoint.port
                            )))
                        }
                    };
                    self.views.insert(key.clone(), given);
                    let (early, late) = inputs.partition_sdcs.get(&master).map_or((0.95, 1.05), |sdc| (sdc.derate_early, sdc.derate_late));
                    match (slow, fast, output) {
                        (Some((slow_cell, pins)), Some((fast_cell, fast_pins)), true) => {
                            let index = self.cells.info.len();
                            let pin = pins[0].clone();
                            self.slow.cells.push(CellTiming::port_bits(slow_cell, &endpoint.port, &pins)?);
                            self.fast.cells.push(CellTiming::port_bits(fast_cell, &endpoint.port, &fast_pins)?);
                            // the whole arc is the partition's own clock and data path, derated alike
                            let figures = ViewFigures {
                                late: late * self.slow.cells[index].late(self.slow.clock_slew, 0.0).0,
                                early: [
                                    early * self.slow.cells[index].early(self.slow.clock_slew, 0.0).0,
                                    early * self.fast.cells[index].early(self.fast.clock_slew, 0.0).0,
                                ],
                                slow_min_cap: 0.0,
                            };
                            self.port_checks.insert(key.clone(), figures);
                            self.cells.info.push(CellInfo {
                                name: format!("{}/{}", master, pin),
                                width: 0,
                                area: 0.0,
                                input: vec![],
                                output: pin,
                                clock: None,
                                inverting: false,
                            });
                            self.port_drivers.insert(key, index);
                        }
                        (Some((slow_cell, pins)), Some((fast_cell, fast_pins)), false) => {
                            let slow_pins: Vec<_> = pins.iter().filter_map(|p| slow_cell.pin(p)).collect();
                            let fast_pins_of: Vec<_> = fast_pins.iter().filter_map(|p| fast_cell.pin(p)).collect();
                            let cap = slow_pins.iter().map(|p| p.capacitance).fold(0.0, f64::max);
                            let least = |p: &&crate::model::LibPin| if self.fast.pessimism.early_ceff { p.least_capacitance } else { p.min_capacitance };
                            let fast_cap = fast_pins_of.iter().map(least).fold(f64::INFINITY, f64::min);
                            let max_transition = slow_pins.iter().map(|p| p.max_transition.unwrap_or(stand_in_transition)).fold(f64::INFINITY, f64::min);
                            let setup = CellTiming::port_constraint(slow_cell, &endpoint.port, &pins, crate::model::ArcKind::SetupRising)?;
                            let slow_hold = CellTiming::port_constraint(slow_cell, &endpoint.port, &pins, crate::model::ArcKind::HoldRising)?;
                            let hold = CellTiming::port_constraint(fast_cell, &endpoint.port, &fast_pins, crate::model::ArcKind::HoldRising)?;
                            let slow_min_cap = slow_pins.iter().map(least).fold(f64::INFINITY, f64::min);
                            let insertion = [CellTiming::view_insertion(slow_cell), CellTiming::view_insertion(fast_cell)];
                            let figures = ViewFigures {
                                late: delay::derated_setup(setup, insertion[0], bounds[0][0], early, late),
                                early: [
                                    delay::derated_hold(slow_hold, insertion[0], bounds[0][1], early, late),
                                    delay::derated_hold(hold, insertion[1], bounds[1][1], early, late),
                                ],
                                slow_min_cap,
                            };
                            self.port_checks.insert(key.clone(), figures);
                            self.port_sinks.insert(key, Sink::Port { cap, fast_cap, max_transition });
                        }
                        (_, _, true) => {
                            self.port_drivers.insert(key, self.cells.port_driver);
                        }
                        (_, _, false) => {
                            // a hold bound may not load the pin with more than the lightest stage flop's least D capacitance
                            let fast_cap = if self.fast.pessimism.early_ceff {
                                self.cells.flops.iter().map(|&f| self.fast.cells[f].input_cap_min).fold(f64::INFINITY, f64::min)
                            } else {
                                stand_in_cap
                            };
                            self.port_sinks.insert(key, Sink::Port { cap: stand_in_cap, fast_cap, max_transition: stand_in_transition });
                        }
                    }
                }
            }
        }
        Ok(())
    }

    fn port_driver(&self, endpoint: &Endpoint) -> usize {
        self.port_drivers.get(&endpoint.to_string()).copied().unwrap_or(self.cells.port_driver)
    }

    fn port_sink(&self, endpoint: &Endpoint) -> Sink {
        self.port_sinks[&endpoint.to_string()]
    }

    /// Top latency per corner: the stage clock's set_clock_latency when a mode sets it, and
    /// otherwise the delay of one buffered wire from the clock source to the farthest partition
    /// corner, plus one more buffer for the leaf level. The SDC gives one value, which is taken
    /// at the slow corner; the fast corner's is --fast-latency, or the SDC's value scaled by the
    /// estimate's fast to slow ratio, since the same tree is that much faster there.
    fn clock_model(&self) -> Result<ClockModel> {
        let clock = &self.inputs.buses.clock;
        let mut common = String::new();
        let mut latency: Option<f64> = None;
        for sdc in &self.inputs.modes {
            if let Some(c) = sdc.clock(clock) {
                if common.is_empty() {
                    common = c.sources.first().cloned().unwrap_or_default();
                }
            }
            if let Some((max, _)) = sdc.clock_latency(clock) {
                latency = Some(latency.map_or(max, |l: f64| l.max(max)));
            }
        }
        let estimate = self.clock_estimate(&common);
        match (latency, self.inputs.options.fast_latency_ps) {
            (Some(l), Some(fast)) => {
                Ok(ClockModel { common_point: common, latency: [l, fast], from_sdc: true, source: ["sdc".into(), "--fast-latency".into()] })
            }
            (Some(l), None) => {
                let [slow, fast] = estimate?;
                let ratio = fast / slow;
                let source = ["sdc".into(), format!("sdc x {:.3}", ratio)];
                Ok(ClockModel { common_point: common, latency: [l, l * ratio], from_sdc: true, source })
            }
            (None, _) => {
                Ok(ClockModel { common_point: common, latency: estimate?, from_sdc: false, source: ["estimate".into(), "estimate".into()] })
            }
        }
    }

    fn clock_estimate(&self, common: &str) -> Result<[f64; 2]> {
        let design = &self.inputs.design;
        let source = common
            .split_once('/')
            .and_then(|(inst, pin)| design.pin_location(inst, pin))
            .or_else(|| design.floorplan.pins.iter().find(|p| p.name == common).and_then(|p| p.shapes.first()).map(|s| s.rect.center()))
            .unwrap_or_else(|| design.floorplan.die.center());
        let mut far: Dbu = 0;
        for c in &design.floorplan.components {
            if let Some(m) = design.master_of(c) {
                if m.is_block() {
                    if let Some(t) = design.transform(c) {
                        let o = t.outline();
                        for p in [Point::new(o.x0, o.y0), Point::new(o.x1, o.y0), Point::new(o.x0, o.y1), Point::new(o.x1, o.y1)] {
                            far = far.max(p.manhattan(&source));
                        }
                    }
                }
            }
        }
        let length = self.inputs.technology.um(far);
        // the clock is routed apart from the bundles, so its wire takes the RC file's value
        // without the coupling correction
        let technology = &self.inputs.technology;
        let uncorrected = |name: &str| technology.layer(name).map(|l| (l.resistance[0], l.capacitance_rc[0]));
        let (h, v) = (uncorrected(&self.layers[0]).unwrap_or((self.early[0].r, self.early[0].c)), uncorrected(&self.layers[1]).unwrap_or((self.early[1].r, self.early[1].c)));
        let wire = Wire::uncoupled(0.5 * (h.0 + v.0), 0.5 * (h.1 + v.1));
        let buffers: Vec<usize> = self.cells.repeaters.iter().copied().filter(|&c| self.slow.cells[c].role == Role::Buffer).collect();
        let estimate = |model: &CornerModel| -> Result<f64> {
            let (trunk, buffer) = delay::trunk_late(model, &buffers, wire, length, self.settings.max_slew)
                .ok_or_else(|| Error::input("no buffer drives the clock trunk within the slew target"))?;
            let leaf = model.cells[buffer].late(model.clock_slew, 4.0 * model.cells[buffer].input_cap).0;
            Ok(trunk + leaf)
        };
        Ok([estimate(&self.slow)?, estimate(&self.fast)?])
    }

    fn port_end(&self, bus: &str, endpoint: &Endpoint, width: u32, kind: DelayKind) -> Result<PortEnd> {
        let design = &self.inputs.design;
        let component = design.floorplan.component(&endpoint.inst).ok_or_else(|| err_at(bus, format!("no component {}", endpoint.inst)))?;
        let master = component.master.clone();
        let sdc: &Sdc = self
            .inputs
            .partition_sdcs
            .get(&master)
            .ok_or_else(|| err_at(bus, format!("no partition SDC for master {}", master)))?;
        let pin = endpoint.bit_pin(width, 0);
        let what = if kind == DelayKind::Output { "set_output_delay" } else { "set_input_delay" };
        // -max and -min may come from separate commands; the last of each wins
        let matching: Vec<_> = sdc
            .delays
            .iter()
            .filter(|d| d.kind == kind && d.ports.iter().any(|p| crate::sdc::glob_match(p, &pin)))
            .collect();
        let delay = matching
            .last()
            .ok_or_else(|| Error::input(format!("partition SDC of {} has no {} for port {}", master, what, pin)).in_file(&sdc.file))?;
        let max = matching.iter().rev().find_map(|d| d.max).unwrap_or(0.0);
        let min = matching.iter().rev().find_map(|d| d.min).unwrap_or(0.0);
        let period = sdc
            .clock(&delay.clock)
            .map(|c| c.period)
            .ok_or_else(|| Error::input(format!("partition SDC of {}: no clock {}", master, delay.clock)).in_file(&sdc.file))?;
        let uncertainty = sdc.uncertainty_of(&delay.clock);
        let view = self.port_checks.get(&endpoint.to_string()).copied();
        Ok(PortEnd { endpoint: endpoint.clone(), master, internal: period - max, max, min, uncertainty, view })
    }

    fn pin_point(&self, bus: &str, endpoint: &Endpoint, width: u32) -> Result<Point> {
        let design = &self.inputs.design;
        let mut sum = (0i128, 0i128);
        for bit in 0..width {
            let pin = endpoint.bit_pin(width, bit);
            let p = design
                .pin_location(&endpoint.inst, &pin)
                .ok_or_else(|| err_at(bus, format!("pin {}/{} has no shape", endpoint.inst, pin)))?;
            sum.0 += p.x as i128;
            sum.1 += p.y as i128;
        }
        Ok(Point::new((sum.0 / width as i128) as Dbu, (sum.1 / width as i128) as Dbu))
    }

    fn limits(&self, wiring: &Wiring) -> Vec<ModeLimits> {
        self.limits_at(wiring, Corner::Fast, true)
    }

    /// Offsets of every mode with hold taken at `corner`, its latency and its cells. Without
    /// `uncertainty` the hold terms leave out every uncertainty, which gives the earliest
    /// arrival that the plan delivers to a port rather than its slack.
    fn limits_at(&self, wiring: &Wiring, corner: Corner, uncertainty: bool) -> Vec<ModeLimits> {
        let hold = corner as usize;
        let [l, _] = self.clock.latency;
        let lf = self.clock.latency[hold];
        let model = if corner == Corner::Slow { &self.slow } else { &self.fast };
        // skew allowance and margin
        let options = &self.inputs.options;
        let (setup_charge, hold_charge) = (options.skew_ps + options.setup_margin_ps, options.skew_ps + options.hold_margin_ps);
        let floor = match wiring.source {
            Source::Port { driver } | Source::Fanout { driver, .. } => model.cells[driver].early(model.clock_slew, 0.0).0,
            Source::Flop { cell } => model.cells[cell].early(model.clock_slew, 0.0).0,
        };
        let [xs, xf] = self.local_latency();
        let xf = if corner == Corner::Slow { xs } else { xf };
        self.modes
            .iter()
            .map(|m| {
                let hold_uncertainty = if uncertainty { m.hold_uncertainty } else { 0.0 };
                let stage_launch = m.late * l;
                let stage_launch_hold = m.early * lf;
                let stage_capture = m.period + m.early * l - m.setup_uncertainty - setup_charge;
                let stage_capture_hold = m.late * lf + hold_uncertainty + hold_charge;
                // a view's figures carry the partition's insertion delay and its derates, so
                // they are not derated again; a view end charges the partition's own
                // uncertainty where it exceeds the top level's, since the partition's own
                // check charges it on the same path
                let (source_launch, source_launch_hold) = match &wiring.source_port {
                    Some(p @ PortEnd { view: Some(v), .. }) => {
                        let [setup, hold] = view_extra(m, &p.uncertainty);
                        (m.late * l + v.late + setup, m.early * lf + v.early[corner as usize] - if uncertainty { hold } else { 0.0 })
                    }
                    Some(p) => (m.late * l + p.internal, m.early * lf + (-p.min).max(m.early * floor)),
                    None => (stage_launch, stage_launch_hold),
                };
                let (sink_capture, sink_capture_hold) = match &wiring.sink_port {
                    Some(p @ PortEnd { view: Some(v), .. }) => {
                        let [setup, hold] = view_extra(m, &p.uncertainty);
                        let hold = if uncertainty { m.hold_uncertainty + hold } else { 0.0 };
                        (m.period + m.early * l - m.setup_uncertainty - setup - setup_charge - v.late, m.late * lf + v.early[corner as usize] + hold + hold_charge)
                    }
                    // the top level's uncertainty beyond what the partition's own checks carry
                    Some(p) => {
                        let hold = if uncertainty { (m.hold_uncertainty - p.uncertainty.hold).max(0.0) } else { 0.0 };
                        (m.period - p.internal + m.early * l - (m.setup_uncertainty - p.uncertainty.setup).max(0.0) - setup_charge, m.late * lf + p.min + hold + hold_charge)
                    }
                    None => (stage_capture, stage_capture_hold),
                };
                ModeLimits {
                    name: m.name.clone(),
                    late: m.late,
                    early: m.early,
                    source_launch,
                    source_launch_hold,
                    sink_capture,
                    sink_capture_hold,
                    stage_launch,
                    stage_launch_hold,
                    stage_capture,
                    stage_capture_hold,
                    local_setup_gain: (m.late - m.early) * (l - xs),
                    local_hold_gain: (m.late - m.early) * (lf - xf),
                }
            })
            .collect()
    }

    /// Setup and hold uncertainty that a segment's checks charge in mode `m`.
    fn charged(&self, m: &ModeInfo, wiring: &Wiring, from_source: bool, at_sink: bool) -> [f64; 2] {
        let top = [m.setup_uncertainty, m.hold_uncertainty];
        let mut charged = match (&wiring.sink_port, at_sink) {
            (Some(p @ PortEnd { view: Some(_), .. }), true) => {
                let extra = view_extra(m, &p.uncertainty);
                [top[0] + extra[0], top[1] + extra[1]]
            }
            (Some(p), true) => [(top[0] - p.uncertainty.setup).max(0.0), (top[1] - p.uncertainty.hold).max(0.0)],
            _ => top,
        };
        if let (Some(p @ PortEnd { view: Some(_), .. }), true) = (&wiring.source_port, from_source) {
            let extra = view_extra(m, &p.uncertainty);
            charged[0] += extra[0];
            charged[1] += extra[1];
        }
        charged
    }

    /// Latency below a partition's branch beside its pin, never more than the whole latency.
    fn local_latency(&self) -> [f64; 2] {
        let x = self.inputs.options.local_latency_ps;
        [x.min(self.clock.latency[0]), x.min(self.clock.latency[1])]
    }

    /// Clock pin of a partition instance (`clk`).
    fn clock_pin(&self, inst: &str) -> Option<(String, Point)> {
        self.inputs.design.pin_location(inst, "clk").map(|p| (inst.to_string(), p))
    }

    fn distance_um(&self, a: Point, b: Point) -> f64 {
        self.inputs.technology.um(a.manhattan(&b))
    }

    /// Grid cell nearest to a pin that corridors may use.
    fn free_cell(&self, p: Point) -> usize {
        let (ix, iy) = self.grid.nearest_cell(p);
        let start = self.grid.index(ix, iy);
        if !self.route.blocked[start] {
            return start;
        }
        let mut best = start;
        let mut best_d = Dbu::MAX;
        for c in 0..self.route.blocked.len() {
            if self.route.blocked[c] {
                continue;
            }
            let (x, y) = self.route.xy(c);
            let d = self.grid.center(x, y).manhattan(&p);
            if d < best_d {
                best_d = d;
                best = c;
            }
        }
        best
    }

    /// Open grid cells of the placement window around a cell.
    fn footprint(&self, cell: usize) -> Vec<usize> {
        let (x, y) = self.route.xy(cell);
        let k = self.settings.window_cells;
        let mut out = vec![cell];
        for yy in y.saturating_sub(k)..=(y + k).min(self.grid.ny - 1) {
            for xx in x.saturating_sub(k)..=(x + k).min(self.grid.nx - 1) {
                let c = self.grid.index(xx, yy);
                if c != cell && !self.route.blocked[c] {
                    out.push(c);
                }
            }
        }
        out
    }

    fn center(&self, cell: usize) -> Point {
        let (x, y) = self.route.xy(cell);
        self.grid.center(x, y)
    }

    /// The larger resistance, capacitance and coupling share of the late pair, for a wire off
    /// the corridor.
    fn late_bound(&self) -> Wire {
        let [h, v] = self.late;
        Wire { r: h.r.max(v.r), c: h.c.max(v.c), k: h.k.max(v.k) }
    }

    /// Points of a wire (pin, cell centres, pin) and the line built on them.
    fn line_of(&self, wiring: &Wiring, corridor: &Corridor) -> (Vec<Point>, Line) {
        let mut points = vec![wiring.from];
        points.extend(corridor.cells.iter().map(|&c| self.center(c)));
        points.push(wiring.to);
        let mut late = Vec::new();
        let mut early = Vec::new();
        for w in points.windows(2) {
            let dx = self.inputs.technology.um((w[1].x - w[0].x).abs());
            let dy = self.inputs.technology.um((w[1].y - w[0].y).abs());
            for (pieces, [h, v]) in [(&mut late, self.late), (&mut early, self.early)] {
                // a step with both parts runs on both layers and takes the larger coupling share
                if dx > 0.0 && dy > 0.0 {
                    pieces.push((dx + dy, Wire { r: (dx * h.r + dy * v.r) / (dx + dy), c: (dx * h.c + dy * v.c) / (dx + dy), k: h.k.max(v.k) }));
                } else if dx > 0.0 {
                    pieces.push((dx, h));
                } else {
                    pieces.push((dy, v));
                }
            }
        }
        // stock repair sees placement parasitics at the signal wire RC, so the limits take the
        // larger of it and the layer's value
        let limit: Option<Vec<(f64, Wire)>> = self
            .inputs
            .technology
            .signal_rc
            .map(|(r, c)| late.iter().map(|&(length, w)| (length, Wire { r: w.r.max(r), c: w.c.max(c), k: w.k })).collect());
        (points, Line::corridor(&late, &early, limit.as_deref(), self.inputs.options.detour))
    }

    /// Grid cells, and their sites, that a cell of `width` at `at` takes, by site centre.
    fn site_cells(grid: &Grid, row_x0: Dbu, step: Dbu, y: Dbu, start: usize, sites: usize) -> Vec<usize> {
        (start..start + sites)
            .filter_map(|k| grid.cell_of(Point::new(row_x0 + k as Dbu * step + step / 2, y)))
            .map(|(ix, iy)| grid.index(ix, iy))
            .collect()
    }

    /// Counts a placed cell against the row share of the grid cells it sits in.
    fn claim(&mut self, at: Point, width: Dbu) {
        self.share(at, width, -1.0);
    }

    fn unplace(&mut self, at: Point, width: Dbu) {
        self.sites.release(at, width);
        self.share(at, width, 1.0);
    }

    fn share(&mut self, at: Point, width: Dbu, sign: f64) {
        if let Some((x0, step)) = self.sites.row_of(at) {
            let start = ((at.x - x0) / step) as usize;
            let sites = ((width + step - 1) / step) as usize;
            for c in Ctx::site_cells(&self.grid, x0, step, at.y, start, sites) {
                self.room[c] += sign * self.site_area;
            }
        }
    }

    /// Whether a run of sites has the row share in every grid cell it sits in, and, given a
    /// window (cx, cy, k), whether every one of those cells lies within k cells of (cx, cy).
    fn run_fits(grid: &Grid, room: &[f64], site_area: f64, row: &SiteRow, start: usize, sites: usize, window: Option<(usize, usize, usize)>) -> bool {
        let fits = |cell: usize, count: usize| {
            let inside = window.map_or(true, |(cx, cy, k)| (cell % grid.nx).abs_diff(cx) <= k && (cell / grid.nx).abs_diff(cy) <= k);
            inside && room[cell] + 1e-9 >= count as f64 * site_area
        };

        // sites of one grid cell are adjacent along the row
        let mut group: Option<(usize, usize)> = None;
        for k in start..start + sites {
            // a site off the grid refuses the run only when a window is asked for
            let Some((ix, iy)) = grid.cell_of(Point::new(row.x0 + k as Dbu * row.step + row.step / 2, row.y)) else {
                if window.is_some() {
                    return false;
                }
                continue;
            };
            let cell = grid.index(ix, iy);
            group = match group {
                Some((c, count)) if c == cell => Some((c, count + 1)),
                Some((c, count)) if !fits(c, count) => return false,
                _ => Some((cell, 1)),
            };
        }
        group.map_or(true, |(c, count)| fits(c, count))
    }

    /// Site spans of a row whose grid cells lie in the window (cx, cy, k) and have room for at
    /// least one site, the only places where `run_fits` can accept a run.
    fn open_spans(grid: &Grid, room: &[f64], site_area: f64, row: &SiteRow, (cx, cy, k): (usize, usize, usize), spans: &mut Vec<(usize, usize)>) {
        if row.y < grid.origin.y {
            return;
        }
        let iy = ((row.y - grid.origin.y) / grid.size) as usize;
        if iy >= grid.ny || iy.abs_diff(cy) > k {
            return;
        }

        // first site whose centre is at or right of x
        let first_at = |x: Dbu| {
            let offset = x - row.x0 - row.step / 2;
            if offset <= 0 {
                0
            } else {
                (((offset + row.step - 1) / row.step) as usize).min(row.count)
            }
        };
        for ix in cx.saturating_sub(k)..=(cx + k).min(grid.nx - 1) {
            let low = first_at(grid.origin.x + ix as Dbu * grid.size);
            let end = first_at(grid.origin.x + (ix + 1) as Dbu * grid.size);
            if low >= end || room[grid.index(ix, iy)] + 1e-9 < site_area {
                continue;
            }
            match spans.last_mut() {
                Some(last) if last.1 == low => last.1 = end,
                _ => spans.push((low, end)),
            }
        }
    }

    /// Nearest free sites to `want` within the row share of every grid cell they sit in, and
    /// within the grid cells of the candidate window around `want`.
    fn place_near(&mut self, want: Point, width: Dbu) -> Option<(Point, Orient)> {
        let (cx, cy) = self.grid.nearest_cell(want);
        let window = (cx, cy, self.settings.window_cells);
        let site_area = self.site_area;
        let (grid, room) = (&self.grid, &self.room);
        let limit = (window.2 as Dbu + 1) * grid.size + width;
        let found = self.sites.place_in(
            want,
            width,
            Some(limit),
            |row, spans| Ctx::open_spans(grid, room, site_area, row, window, spans),
            |row, start, sites| Ctx::run_fits(grid, room, site_area, row, start, sites, Some(window)),
        );
        if let Some((at, _)) = found {
            self.claim(at, width);
        }
        found
    }

    /// Nearest free sites within the row share anywhere, for a tree node cell whose window is full.
    fn place_anywhere(&mut self, want: Point, width: Dbu) -> Option<(Point, Orient)> {
        let site_area = self.site_area;
        let (grid, room) = (&self.grid, &self.room);
        let found = self.sites.place_where(want, width, |row, start, sites| Ctx::run_fits(grid, room, site_area, row, start, sites, None));
        if let Some((at, _)) = found {
            self.claim(at, width);
        }
        found
    }

    fn window_room(&self, cell: usize) -> f64 {
        let (x, y) = self.route.xy(cell);
        let k = self.settings.window_cells;
        let mut room = 0.0;
        for yy in y.saturating_sub(k)..=(y + k).min(self.grid.ny - 1) {
            for xx in x.saturating_sub(k)..=(x + k).min(self.grid.nx - 1) {
                room += self.room[self.grid.index(xx, yy)];
            }
        }
        room
    }

    fn problem<'b>(&'b self, wiring: &Wiring, corridor: &Corridor, line: &'b Line, max_stages: u32) -> Problem<'b> {
        let mut sites = Vec::new();
        let mut last_at = f64::NEG_INFINITY;
        for (i, &cell) in corridor.cells.iter().enumerate() {
            let point = i + 1;
            let room = self.window_room(cell);
            if room <= 0.0 || line.at[point] - last_at < self.settings.candidate_step_um {
                continue;
            }
            last_at = line.at[point];
            sites.push((point, room));
        }
        // short wires get several cells per point, so that hold delay and extra stages fit
        let wanted = self.settings.min_candidates;
        if !sites.is_empty() && sites.len() < wanted {
            let copies = wanted.div_ceil(sites.len()).min(self.settings.max_copies);
            sites = sites.iter().flat_map(|&s| std::iter::repeat(s).take(copies)).collect();
        }
        if wiring.near_source > 1 && !sites.is_empty() {
            let first = sites[0];
            let have = sites.iter().filter(|s| s.0 == first.0).count();
            for _ in have..wiring.near_source {
                sites.insert(0, first);
            }
        }
        let mut points = vec![wiring.from];
        points.extend(corridor.cells.iter().map(|&c| self.center(c)));
        points.push(wiring.to);
        // a stage flop hangs on a branch by its point alone: the plan names each flop's branch
        // (clock_branches), so the cell's own place in the window does not decide it
        let reach = self.inputs.options.local_reach_um;
        let within = |clock: &Option<(String, Point)>, reach: f64| -> Vec<bool> {
            match clock {
                Some((_, pin)) => points.iter().map(|&p| self.distance_um(p, *pin) <= reach).collect(),
                None => Vec::new(),
            }
        };
        let same_partition = matches!((&wiring.source_clock, &wiring.sink_clock), (Some(a), Some(b)) if a.0 == b.0);
        Problem {
            slow: &self.slow,
            fast: &self.fast,
            line,
            sites,
            width: wiring.width,
            repeaters: self.cells.repeaters.clone(),
            flops: self.cells.flops.clone(),
            source: wiring.source,
            sink: wiring.sink,
            modes: self.limits(wiring),
            max_span_um: self.max_span_um(),
            max_slew: self.settings.max_slew,
            slew_factor: 1.0 - self.inputs.options.slew_margin / 100.0,
            cap_factor: 1.0 - self.inputs.options.cap_margin / 100.0,
            max_stages,
            labels_per_node: self.settings.labels_per_node,
            source_extra_load: wiring.source_extra_load,
            first_within_um: wiring.first_within_um,
            invert: wiring.invert,
            hold_labels: 1,
            latency: self.clock.from_sdc.then_some(self.clock.latency),
            sink_min: wiring.sink_port.as_ref().map(|p| p.view.map_or(p.min, |v| v.early[1])),
            hold_cells: self.hold_cells.clone(),
            hold_run: self.settings.hold_run,
            hold_reach_um: self.inputs.options.hold_reach_um,
            source_near: within(&wiring.source_clock, reach),
            sink_near: within(&wiring.sink_clock, reach),
            source_branch: wiring.source_clock.is_some(),
            sink_branch: wiring.sink_clock.is_some(),
            same_partition,
            direct_anchor: wiring.direct_anchor,
            sink_min_from_view: wiring.sink_port.as_ref().map_or(false, |p| p.view.is_some()),
        }
    }

    fn max_span_um(&self) -> f64 {
        self.inputs.options.max_wire_length_um.map_or(self.settings.max_span_um, |m| m.min(self.settings.max_span_um))
    }

    fn max_stages(&self, line: &Line) -> u32 {
        // one stage per 100 um is far beyond any reach, and bounds the search
        (line.length() / 100.0).ceil() as u32 + self.settings.extra_stages
    }
}

/// `work` over every item on up to `threads` threads, results in the order of the items, which
/// the threads take in that order.
fn parallel_map<T: Sync, R: Send>(items: &[T], threads: usize, work: impl Fn(&T) -> R + Sync) -> Vec<R> {
    let threads = threads.clamp(1, items.len().max(1));
    if threads == 1 {
        return items.iter().map(&work).collect();
    }
    let next = std::sync::atomic::AtomicUsize::new(0);
    let mut results: Vec<Option<R>> = (0..items.len()).map(|_| None).collect();
    let done: Vec<Vec<(usize, R)>> = std::thread::scope(|scope| {
        let handles: Vec<_> = (0..threads)
            .map(|_| {
                scope.spawn(|| {
                    let mut out = Vec::new();
                    loop {
                        let k = next.fetch_add(1, std::sync::atomic::Ordering::Relaxed);
                        if k >= items.len() {
                            break;
                        }
                        out.push((k, work(&items[k])));
                    }
                    out
                })
            })
            .collect();
        handles.into_iter().map(|h| h.join().expect("planner thread")).collect()
    });
    for (k, r) in done.into_iter().flatten() {
        results[k] = Some(r);
    }
    results.into_iter().map(|r| r.expect("every item planned")).collect()
}

/// A wire with its corridor and chosen plan.
#[derive(Clone, Debug)]
struct Planned {
    wiring: Wiring,
    corridor: Corridor,
    points: Vec<Point>,
    line: Line,
    solution: Solution,
    /// placed instance names and locations, per element, per bit
    instances: Vec<Vec<(String, Point, Orient)>>,
}

struct Builder<'a> {
    ctx: Ctx<'a>,
    /// corridor corners, length and bends of every routed wire, open ones included
    routed: BTreeMap<String, (Vec<[Dbu; 2]>, f64, u32)>,
    /// cells and buses kept from an earlier plan
    kept_places: BTreeMap<String, (Point, Orient)>,
    kept_links: BTreeSet<String>,
    changes: Vec<Change>,
    guides: Vec<NetGuide>,
    budgets: Vec<PortBudget>,
    /// every partition branch named for each added register group, to find a group given two
    branches: BTreeMap<String, BTreeSet<String>>,
}

impl<'a> Builder<'a> {
    /// Takes row sites for every element of a solution; fails if the rows are full.
    fn commit(&mut self, wiring: &Wiring, corridor: &Corridor, solution: &Solution, names: &dyn Fn(usize, u32) -> String) -> std::result::Result<Vec<Vec<(String, Point, Orient)>>, String> {
        let mut out = Vec::new();
        let mut taken: Vec<(Point, Dbu)> = Vec::new();
        for (k, placed) in solution.placed.iter().enumerate() {
            let cell = corridor.cells[placed.point - 1];
            let want = self.ctx.center(cell);
            let info = self.ctx.cells.info[placed.cell].clone();
            let mut bits = Vec::new();
            for bit in 0..wiring.width {
                match self.ctx.place_near(want, info.width) {
                    Some((at, orient)) => {
                        taken.push((at, info.width));
                        bits.push((names(k, bit), at, orient));
                    }
                    None => {
                        // give back what this wire took, so that later wires see the rows as they were
                        for (at, width) in taken {
                            self.ctx.unplace(at, width);
                        }
                        let um = |v: Dbu| self.ctx.inputs.technology.um(v);
                        return Err(format!(
                            "no free row site within the row share {} of the grid cells around ({:.1}, {:.1}) um",
                            self.ctx.inputs.options.row_share,
                            um(want.x),
                            um(want.y)
                        ));
                    }
                }
            }
            out.push(bits);
        }
        Ok(out)
    }
}

/// Corridor as a list of turning points, pins included.
fn corners(points: &[Point]) -> Vec<[Dbu; 2]> {
    let mut out: Vec<[Dbu; 2]> = Vec::new();
    for (i, p) in points.iter().enumerate() {
        if i > 0 && i + 1 < points.len() {
            let (a, c) = (points[i - 1], points[i + 1]);
            if (a.x == p.x && p.x == c.x) || (a.y == p.y && p.y == c.y) {
                continue;
            }
        }
        if out.last() != Some(&[p.x, p.y]) {
            out.push([p.x, p.y]);
        }
    }
    out
}

/// Turns of a corridor between its cell centres; the steps to and from the pins do not count.
fn turns(corners: &[[Dbu; 2]]) -> u32 {
    if corners.len() < 4 {
        return 0;
    }
    let inner = &corners[1..corners.len() - 1];
    let mut count = 0;
    let mut last: Option<bool> = None;
    for w in inner.windows(2) {
        if w[0] == w[1] {
            continue;
        }
        let horizontal = w[0][1] == w[1][1];
        if last.is_some() && last != Some(horizontal) {
            count += 1;
        }
        last = Some(horizontal);
    }
    count
}

fn slack_map(ctx: &Ctx, solution: &Solution) -> BTreeMap<String, f64> {
    let mut map = BTreeMap::new();
    for (m, mode) in ctx.modes.iter().enumerate() {
        map.insert(format!("slow_{}", mode.name), round1(solution.worst_setup(m)));
        map.insert(format!("fast_{}", mode.name), round1(solution.worst_hold(m)));
    }
    map
}

fn round1(x: f64) -> f64 {
    if x.is_finite() {
        (x * 10.0).round() / 10.0
    } else {
        0.0
    }
}

fn signature(ctx: &Ctx, bus: &crate::model::Bus, extra: &str) -> String {
    let design = &ctx.inputs.design;
    let mut text = format!("{} {} {}\n", bus.class.name(), bus.width, extra);
    for e in bus.from.iter().chain(bus.to.iter()) {
        for bit in 0..bus.width {
            let pin = e.bit_pin(bus.width, bit);
            let p = design.pin_location(&e.inst, &pin).unwrap_or_default();
            text.push_str(&format!("{} {} {} {}\n", e.inst, pin, p.x, p.y));
        }
    }
    for (ends, kind) in [(&bus.from, DelayKind::Output), (&bus.to, DelayKind::Input)] {
        for e in ends {
            if let Ok(port) = ctx.port_end(&bus.name, e, bus.width, kind) {
                text.push_str(&format!("budget {} {} {} {} {:?}\n", e, port.internal, port.max, port.min, port.uncertainty));
            }
        }
    }
    let buses = &ctx.inputs.buses;
    text.push_str(&format!("loop {} {} {:?}\n", buses.loop_base, buses.depth_of(bus), bus.credit));
    for m in &ctx.modes {
        text.push_str(&format!("{} {} {} {} {} {}\n", m.name, m.period, m.setup_uncertainty, m.hold_uncertainty, m.late, m.early));
    }
    text.push_str(&format!("clock {} {} {}\n", ctx.clock.common_point, ctx.clock.latency[0], ctx.clock.latency[1]));
    text.push_str(&format!("local {} {}\n", ctx.inputs.options.local_reach_um, ctx.inputs.options.local_latency_ps));
    sha256_hex(text.as_bytes())
}

fn open_link(ctx: &Ctx, bus: &crate::model::Bus, reason: String) -> LinkPlan {
    LinkPlan {
        name: bus.name.clone(),
        class: bus.class,
        status: LinkStatus::Open,
        reason: Some(reason),
        signature: signature(ctx, bus, ""),
        length_um: 0.0,
        bends: 0,
        corridor: Vec::new(),
        layers: ctx.layers.clone(),
        stages: 0,
        flops: 0,
        repeaters: 0,
        slack_ps: BTreeMap::new(),
        credit_loop: None,
        sink_stages: BTreeMap::new(),
        segments: Vec::new(),
        wires: Vec::new(),
    }
}

/// The partition branch of each register group of a planned wire that hangs on one: every
/// stage flop by its capture branch, and a tree node's register at either end by the node's
/// own branch.
fn branches(p: &Planned) -> Vec<(String, String)> {
    let w = &p.wiring;
    let inst = |anchor: Anchor| match anchor {
        Anchor::Root => None,
        Anchor::Source => w.source_clock.as_ref().map(|c| c.0.clone()),
        Anchor::Sink => w.sink_clock.as_ref().map(|c| c.0.clone()),
    };
    let mut out = Vec::new();
    let segments = &p.solution.segments;
    for (k, seg) in segments.iter().enumerate().take(segments.len().saturating_sub(1)) {
        if let Some(partition) = inst(seg.capture_branch) {
            out.push((format!("bp_{}_s{}", w.id, k + 1), partition));
        }
    }
    // a tree node's register on a branch is an end with a clock of its own
    if let (Source::Flop { .. }, Some(clock)) = (&w.source, &w.source_clock) {
        out.push((w.from_name.clone(), clock.0.clone()));
    }
    if let (Sink::Flop { .. } | Sink::Or { .. }, Some(clock)) = (&w.sink, &w.sink_clock) {
        out.push((w.to_name.clone(), clock.0.clone()));
    }
    out
}

/// Segment records and the wire record of one planned wire.
fn records(ctx: &Ctx, p: &Planned) -> (Vec<SegmentTiming>, WirePlan) {
    let w = &p.wiring;
    let latency = |l: [f64; 2]| -> BTreeMap<String, f64> { [("slow".to_string(), round1(l[0])), ("fast".to_string(), round1(l[1]))].into() };
    let mut segments = Vec::new();
    let mut stage = 0;
    for (k, seg) in p.solution.segments.iter().enumerate() {
        let from = if k == 0 { w.from_name.clone() } else { format!("bp_{}_s{}", w.id, stage) };
        let last = k + 1 == p.solution.segments.len();
        let to = if last { w.to_name.clone() } else { format!("bp_{}_s{}", w.id, stage + 1) };
        stage += 1;
        let mut slack = BTreeMap::new();
        let mut penalty = BTreeMap::new();
        // beside a partition pin only the local latency lies below the common point
        let branch = |clock: &Option<(String, Point)>| clock.as_ref().map(|(inst, _)| format!("{}/clk branch", inst));
        let local = match seg.anchor {
            Anchor::Root => None,
            Anchor::Source => branch(&w.source_clock),
            Anchor::Sink => branch(&w.sink_clock),
        };
        let (common_point, below) = match local {
            Some(point) => (point, ctx.local_latency()),
            None => (ctx.clock.common_point.clone(), ctx.clock.latency),
        };
        let [slow, fast] = below;
        let skew = ctx.inputs.options.skew_ps;
        for (m, mode) in ctx.modes.iter().enumerate() {
            slack.insert(format!("slow_{}", mode.name), round1(seg.setup[m]));
            slack.insert(format!("fast_{}", mode.name), round1(seg.hold[m]));
            penalty.insert(format!("slow_{}", mode.name), round1((mode.late - mode.early) * slow + skew));
            penalty.insert(format!("fast_{}", mode.name), round1((mode.late - mode.early) * fast + skew));
        }
        segments.push(SegmentTiming {
            wire: w.id.clone(),
            from,
            to,
            length_um: round1(p.line.at[seg.to_point] - p.line.at[seg.from_point]),
            common_point,
            launch_latency_ps: latency(below),
            capture_latency_ps: latency(below),
            slack_ps: slack,
            clock_penalty_ps: penalty,
            model_ps: [
                ("late", seg.late),
                ("early", seg.early),
                ("setup", seg.setup_time),
                ("hold", seg.hold_time),
                ("from_point", seg.from_point as f64),
                ("to_point", seg.to_point as f64),
            ]
                .iter()
                .map(|(k, v)| (k.to_string(), (v * 1000.0).round() / 1000.0))
                .collect(),
        });
    }
    let cells = p.solution.placed.iter().map(|e| WireCell { point: e.point, master: ctx.cells.info[e.cell].name.clone() }).collect();
    let name = |cell: usize| ctx.cells.info[cell].name.clone();
    // a port with a partition view names its master and port, a stand-in its stage flop
    let port_end = |port: &Option<PortEnd>| -> (serde_json::Value, serde_json::Value, bool, serde_json::Value) {
        match port {
            Some(p) if ctx.views.get(&p.endpoint.to_string()) == Some(&true) => {
                // the clock pin of the view is the related pin of the port's arcs
                let clock = ctx
                    .inputs
                    .library(Corner::Slow)
                    .cell(&p.master)
                    .and_then(|c| c.pin(&p.endpoint.port).or_else(|| c.pin(&p.endpoint.bit_pin(2, 0))))
                    .and_then(|pin| pin.arcs.iter().find(|a| matches!(a.kind, crate::model::ArcKind::RisingEdge | crate::model::ArcKind::SetupRising)))
                    .map(|a| a.related_pin.clone());
                (serde_json::json!(p.master), serde_json::json!(p.endpoint.port), true, serde_json::json!(clock))
            }
            _ => (serde_json::Value::Null, serde_json::Value::Null, false, serde_json::Value::Null),
        }
    };
    let (source_master, source_pin, source_view, source_clock) = port_end(&w.source_port);
    let (sink_master, sink_pin, sink_view, sink_clock) = port_end(&w.sink_port);
    let driver_cell = |driver: usize| if source_view { source_master.clone() } else { serde_json::json!(name(driver)) };
    let view = |given: bool| if given { "liberty" } else { "stand-in" };
    let source = match w.source {
        Source::Port { driver } => serde_json::json!({"kind": "port", "cell": driver_cell(driver), "port": source_pin, "clock": source_clock, "view": view(source_view), "extra_ff": w.source_extra_load}),
        Source::Flop { cell } => serde_json::json!({"kind": "flop", "cell": name(cell), "extra_ff": w.source_extra_load}),
        Source::Fanout { driver, buffer, stub_c, .. } => serde_json::json!({
            "kind": "fanout", "cell": driver_cell(driver), "port": source_pin, "clock": source_clock, "view": view(source_view), "buffer": name(buffer),
            "stub_um": stub_c / ctx.late_bound().c, "extra_ff": w.source_extra_load
        }),
    };
    let stand_in_sink = *ctx.cells.flops.iter().max_by(|&&a, &&b| ctx.slow.cells[a].input_cap.partial_cmp(&ctx.slow.cells[b].input_cap).unwrap()).unwrap();
    let sink = match w.sink {
        Sink::Port { cap, .. } if sink_view => serde_json::json!({"kind": "port", "cell": sink_master, "port": sink_pin, "clock": sink_clock, "view": "liberty", "cap_ff": cap}),
        Sink::Port { cap, .. } => serde_json::json!({"kind": "port", "cell": name(stand_in_sink), "view": "stand-in", "cap_ff": cap}),
        Sink::Flop { cell, count } => serde_json::json!({"kind": "flop", "cell": name(cell), "count": count}),
        Sink::Or { gate, flop } => serde_json::json!({"kind": "or", "gate": name(gate), "cell": name(flop)}),
    };
    let detour = ctx.inputs.options.detour;
    let ends = serde_json::json!({
        "bits": w.width,
        "source": source,
        "sink": sink,
        "rc": ctx.late.map(|wire| [detour * wire.r, detour * wire.c]),
        "rc_early": ctx.early.map(|wire| [wire.r, wire.c]),
        "coupling": ctx.late.map(|wire| wire.k),
        "clock_slew_ps": [ctx.slow.clock_slew, ctx.fast.clock_slew],
    });
    (segments, WirePlan { id: w.id.clone(), path: p.points.iter().map(|q| [q.x, q.y]).collect(), cells, ends })
}

pub fn run_with(inputs: &Inputs, settings: &Settings) -> Result<Plan> {
    let deadline = std::time::Instant::now() + std::time::Duration::from_secs_f64(inputs.options.time_limit_s);
    let ctx = Ctx::new(inputs, settings)?;
    let mut b = Builder {
        ctx,
        routed: BTreeMap::new(),
        kept_places: BTreeMap::new(),
        kept_links: BTreeSet::new(),
        changes: Vec::new(),
        guides: Vec::new(),
        budgets: Vec::new(),
        branches: BTreeMap::new(),
    };
    let buses = &inputs.buses;

    // wirings of every bus, tree edges included
    let mut wirings: Vec<Wiring> = Vec::new();
    let mut bus_of_wiring: Vec<usize> = Vec::new();
    let mut early_open: BTreeMap<String, String> = BTreeMap::new();
    let tree_pair = buses.buses.iter().find(|x| x.class == BusClass::Collection);
    let request_bus = tree_pair.and_then(|c| c.request.as_ref()).and_then(|r| buses.bus(r));
    let mut tree_state: Option<TreeState> = None;
    let mut fanouts: BTreeMap<String, (Point, Vec<FanoutCell>)> = BTreeMap::new();

    for (index, bus) in buses.buses.iter().enumerate() {
        match bus.class {
            BusClass::P2p => {
                let w = p2p_wiring(&b.ctx, bus)?;
                wirings.push(w);
                bus_of_wiring.push(index);
            }
            BusClass::Balanced => {
                let pin = b.ctx.pin_point(&bus.name, &bus.from[0], bus.width)?;
                let source_port = b.ctx.port_end(&bus.name, &bus.from[0], bus.width, DelayKind::Output)?;
                let fanout = bus.to.len();
                let step = settings.candidate_step_um;
                // siblings are taken to start with the largest input of any element
                let first_cap = b.ctx.cells.repeaters.iter().chain(b.ctx.cells.flops.iter()).map(|&c| b.ctx.slow.cells[c].input_cap).fold(0.0, f64::max);
                let branch_load = first_cap + step * b.ctx.late_bound().c;
                let extra = (fanout.saturating_sub(1)) as f64 * branch_load;
                let (from, source, fanout_cells) = if fanout > 1 {
                    let (cells, source) = fanout_buffer(&mut b.ctx, bus, pin, fanout as f64 * branch_load)?;
                    (cells[0].at, source, cells)
                } else {
                    (pin, Source::Port { driver: b.ctx.port_driver(&bus.from[0]) }, Vec::new())
                };
                if !fanout_cells.is_empty() {
                    fanouts.insert(bus.name.clone(), (pin, fanout_cells));
                }
                for (k, sink) in bus.to.iter().enumerate() {
                    let to = b.ctx.pin_point(&bus.name, sink, bus.width)?;
                    let sink_port = b.ctx.port_end(&bus.name, sink, bus.width, DelayKind::Input)?;
                    wirings.push(Wiring {
                        id: format!("{}_t{}", bus.name, k),
                        bus: bus.name.clone(),
                        width: bus.width,
                        from,
                        to,
                        source_port: Some(source_port.clone()),
                        sink_port: Some(sink_port),
                        source,
                        sink: b.ctx.port_sink(sink),
                        source_extra_load: if fanout > 1 { extra } else { 0.0 },
                        first_within_um: if fanout > 1 { Some(step) } else { None },
                        from_name: format!("{}/{}", bus.from[0].inst, bus.from[0].bit_pin(bus.width, 0)),
                        to_name: format!("{}/{}", sink.inst, sink.bit_pin(bus.width, 0)),
                        invert: false,
                        near_source: settings.near_source_copies,
                        source_clock: b.ctx.clock_pin(&bus.from[0].inst),
                        sink_clock: b.ctx.clock_pin(&sink.inst),
                        direct_anchor: Anchor::Root,
                    });
                    bus_of_wiring.push(index);
                }
            }
            BusClass::Collection | BusClass::Broadcast => {
                let is_request = request_bus.map_or(false, |r| r.name == bus.name);
                if bus.class == BusClass::Broadcast && !is_request {
                    early_open.insert(bus.name.clone(), "broadcast without a collection bus is not planned".into());
                    continue;
                }
                if bus.class == BusClass::Collection && tree_state.is_none() {
                    match request_bus {
                        Some(req) => {
                            let state = tree_wirings(&b.ctx, req, bus)?;
                            for w in &state.wirings {
                                wirings.push(w.clone());
                                bus_of_wiring.push(index);
                            }
                            tree_state = Some(state);
                        }
                        None => {
                            early_open.insert(bus.name.clone(), "collection without request= is not planned".into());
                        }
                    }
                }
            }
        }
    }

    // earlier plans that still hold
    let kept = restore(&mut b, &wirings, &fanouts);
    let mut planned: BTreeMap<String, std::result::Result<Planned, String>> = BTreeMap::new();
    for (id, p) in &kept {
        b.routed.insert(id.clone(), (corners(&p.points), round1(p.line.length()), turns(&corners(&p.points))));
        planned.insert(id.clone(), Ok(p.clone()));
    }
    let fixed: Vec<(Vec<usize>, u32)> = kept.values().map(|p| (p.corridor.cells.clone(), p.wiring.width)).collect();
    let open: Vec<&Wiring> = wirings.iter().filter(|w| !kept.contains_key(&w.id)).collect();

    // corridors, all buses together
    let requests: Vec<Request> = open
        .iter()
        .map(|w| {
            let mut request = Request::new(&w.id, w.width, b.ctx.free_cell(w.from), b.ctx.free_cell(w.to));
            // a tree node's cells spread over its window, so its bundles may leave from any cell of it
            if matches!(w.source, Source::Flop { .. }) {
                request.sources = b.ctx.footprint(request.from);
            }
            if w.sink_port.is_none() {
                request.targets = b.ctx.footprint(request.to);
            }
            request
        })
        .collect();
    let routes = corridor::route_with(&b.ctx.route, &requests, &fixed, settings.corridor, Some(deadline));

    // stages, every wire on its own, on the worker threads
    let mut fronts: BTreeMap<String, (Vec<Solution>, Corridor, Vec<Point>, Line)> = BTreeMap::new();
    let mut diagnoses: BTreeMap<String, String> = BTreeMap::new();
    let mut jobs: Vec<(usize, &Corridor)> = Vec::new();
    for (i, w) in open.iter().enumerate() {
        match &routes[i] {
            Err(reason) => {
                planned.insert(w.id.clone(), Err(reason.clone()));
            }
            Ok(corridor) => jobs.push((i, corridor)),
        }
    }
    // longest first, so that the last wire a thread takes is a short one
    jobs.sort_by_key(|&(i, corridor)| (std::cmp::Reverse(corridor.cells.len()), i));
    let ctx = &b.ctx;

    // every branch of a balanced bus may take as many stages as its longest branch, since they
    // all get one count
    let mut bus_stages: BTreeMap<&str, u32> = BTreeMap::new();
    for &(i, corridor) in &jobs {
        let w = open[i];
        if buses.bus(&w.bus).map_or(false, |x| x.class == BusClass::Balanced) {
            let (_, line) = ctx.line_of(w, corridor);
            let most = bus_stages.entry(w.bus.as_str()).or_insert(0);
            *most = (*most).max(ctx.max_stages(&line));
        }
    }
    let solved = parallel_map(&jobs, inputs.options.threads, |&(i, corridor)| {
        if std::time::Instant::now() >= deadline {
            return None;
        }
        let w = open[i];
        let (points, line) = ctx.line_of(w, corridor);
        let stages = bus_stages.get(w.bus.as_str()).copied().unwrap_or_else(|| ctx.max_stages(&line));
        let problem = ctx.problem(w, corridor, &line, stages);
        let (front, reason) = problem.solve_and_explain();
        let reason = reason.map(|why| format!("{} ({} to {}): {}", w.id, w.from_name, w.to_name, why));
        Some((front, reason, points, line))
    });
    for ((i, corridor), result) in jobs.into_iter().zip(solved) {
        let w = open[i];
        let Some((front, reason, points, line)) = result else {
            planned.insert(w.id.clone(), Err(corridor::TIME_LIMIT.to_string()));
            continue;
        };
        if let Some(reason) = reason {
            diagnoses.insert(w.id.clone(), reason);
        }
        b.routed.insert(w.id.clone(), (corners(&points), round1(line.length()), turns(&corners(&points))));
        fronts.insert(w.id.clone(), (front, corridor.clone(), points, line));
    }

    let mut links: Vec<LinkPlan> = Vec::new();
    let credit_of: BTreeMap<&str, &str> =
        buses.buses.iter().filter_map(|x| x.credit.as_deref().map(|c| (c, x.name.as_str()))).collect();
    let mut loops: BTreeMap<String, LoopCheck> = BTreeMap::new();
    let mut chosen: BTreeMap<String, usize> = BTreeMap::new();
    let mut loop_reason: BTreeMap<String, String> = BTreeMap::new();
    // staged and committed for timing, and still left open
    let mut staged_open: BTreeMap<String, String> = BTreeMap::new();

    // credit loops first choose the pair of plans
    let reach = reach_um(&b.ctx);
    for bus in &buses.buses {
        let Some(credit_name) = &bus.credit else { continue };
        let depth = buses.depth_of(bus);
        if b.kept_links.contains(&bus.name) {
            let stages = |id: &str| kept.get(id).map_or(0, |p| p.solution.stages);
            let cycles = buses.loop_base + stages(&bus.name) + stages(credit_name);
            let max_corridor_um = round1(credit::max_corridor_um(buses.loop_base, depth, reach));
            loops.insert(bus.name.clone(), LoopCheck { cycles, depth, fits: cycles <= depth, needs_depth: cycles, max_corridor_um });
            continue;
        }
        let max_corridor_um = round1(credit::max_corridor_um(buses.loop_base, depth, reach));
        let empty = (Vec::new(),);
        let flit = fronts.get(&bus.name).map_or(&empty.0, |f| &f.0);
        let credit = fronts.get(credit_name).map_or(&empty.0, |f| &f.0);
        if flit.is_empty() || credit.is_empty() {
            // one side has no plan: the loop is counted with the other side's fewest stages
            let fewest = |front: &Vec<Solution>| front.iter().map(|s| s.stages).min().unwrap_or(0);
            let cycles = buses.loop_base + fewest(flit) + fewest(credit);
            loops.insert(bus.name.clone(), LoopCheck { cycles, depth, fits: cycles <= depth, needs_depth: cycles, max_corridor_um });
            if flit.is_empty() != credit.is_empty() {
                let (open, other) = if flit.is_empty() { (credit_name, &bus.name) } else { (&bus.name, credit_name) };
                loop_reason.insert(open.clone(), format!("credit loop partner {} cannot close", other));
            }
            continue;
        }
        let f: Vec<(u32, u32)> = flit.iter().map(|s| (s.stages, s.cells * bus.width)).collect();
        let width_c = buses.bus(credit_name).map_or(1, |x| x.width);
        let c: Vec<(u32, u32)> = credit.iter().map(|s| (s.stages, s.cells * width_c)).collect();
        if let Some(choice) = credit::choose(buses.loop_base, depth, &f, &c) {
            let check = LoopCheck { cycles: choice.cycles, depth, fits: choice.fits, needs_depth: choice.cycles, max_corridor_um };
            if !choice.fits {
                let reason = format!("credit loop {} > depth {} (needs depth {})", choice.cycles, depth, choice.cycles);
                staged_open.insert(bus.name.clone(), reason.clone());
                staged_open.insert(credit_name.clone(), reason);
            }
            chosen.insert(bus.name.clone(), choice.flit);
            chosen.insert(credit_name.clone(), choice.credit);
            loops.insert(bus.name.clone(), check);
        }
    }

    // balanced buses take one stage count over every branch
    for bus in buses.buses.iter().filter(|x| x.class == BusClass::Balanced && !b.kept_links.contains(&x.name)) {
        let ids: Vec<String> = (0..bus.to.len()).map(|k| format!("{}_t{}", bus.name, k)).collect();
        let mut common: Option<BTreeSet<u32>> = None;
        for id in &ids {
            let counts: BTreeSet<u32> = fronts.get(id).map(|f| f.0.iter().map(|s| s.stages).collect()).unwrap_or_default();
            common = Some(match common {
                None => counts,
                Some(c) => c.intersection(&counts).copied().collect(),
            });
        }
        let best = common.unwrap_or_default().into_iter().min_by_key(|&k| {
            ids.iter().map(|id| fronts[id].0.iter().find(|s| s.stages == k).map_or(u32::MAX, |s| s.cells)).sum::<u32>()
        });
        match best {
            Some(k) => {
                for id in &ids {
                    let at = fronts[id].0.iter().position(|s| s.stages == k).unwrap();
                    chosen.insert(id.clone(), at);
                }
            }
            None => {
                // name the first branch that has no plan at all, or else the counts each closes at
                let blocked = ids.iter().find(|id| fronts.get(*id).map_or(true, |f| f.0.is_empty()));
                let why = match blocked {
                    Some(id) => {
                        let inner = diagnoses.get(id).cloned().or_else(|| planned.get(id).and_then(|p| p.as_ref().err().cloned())).unwrap_or_else(|| format!("{}: no plan", id));
                        format!("no stage count closes every branch: {}", inner)
                    }
                    None => {
                        let counts: Vec<String> = ids
                            .iter()
                            .map(|id| {
                                let list: Vec<String> = fronts[id].0.iter().map(|s| s.stages.to_string()).collect();
                                format!("{} {{{}}}", id, list.join(", "))
                            })
                            .collect();
                        format!("no stage count closes every branch: stage counts that close are {}", counts.join(", "))
                    }
                };
                for id in &ids {
                    loop_reason.insert(id.clone(), why.clone());
                }
            }
        }
    }

    // The root tree's edges take their rows first, then the rest in bus-file order: a tree edge
    // without room opens the whole root bus, and its node points are fixed, while a mesh link
    // has only itself to lose. On arrangement A the mesh links' stages beside u_tile_1_1 had
    // taken every row site that its tree edges needed.
    let is_tree = |w: &Wiring| buses.bus(&w.bus).map_or(false, |x| matches!(x.class, BusClass::Broadcast | BusClass::Collection));
    let mut tree_first: Vec<&Wiring> = wirings.iter().collect();
    tree_first.sort_by_key(|w| !is_tree(w));
    for w in tree_first {
        if planned.contains_key(&w.id) {
            continue;
        }
        let Some((front, corridor, points, line)) = fronts.get(&w.id).cloned() else { continue };
        if let Some(reason) = loop_reason.get(&w.id) {
            planned.insert(w.id.clone(), Err(reason.clone()));
            continue;
        }
        let pick = match chosen.get(&w.id) {
            Some(&i) => front.get(i).cloned(),
            // a tree edge's stages add to the round trip and the reset drain, so it takes the
            // fewest; other wires the fewest cells
            None if is_tree(w) => front.iter().min_by_key(|s| (s.stages, s.cells)).cloned(),
            None => front.iter().min_by_key(|s| (s.cells, s.stages)).cloned(),
        };
        let Some(solution) = pick else {
            let reason = match diagnoses.get(&w.id) {
                Some(why) => format!("segment cannot close: {}", why),
                None => "segment cannot close".to_string(),
            };
            planned.insert(w.id.clone(), Err(reason));
            continue;
        };
        let names = naming(w, &solution, &b.ctx);
        let mut result = b.commit(w, &corridor, &solution, &*names).map(|instances| (solution.clone(), instances));
        if result.is_err() {
            // wires committed earlier took the room this plan counted on: plan again on the
            // rows as they are now, at the same stage count, which credit loops and balanced
            // buses were chosen for. The program counts the room of each position on its own,
            // and neighbouring positions share grid cells, so each try counts less of it.
            // A failed commit gives its sites back, so the three tries start from the same rows
            // and are solved together. Stage counts never compete in the program, so a search
            // held to the chosen count finds the same plan for it.
            let shares = [1.0, 0.5, 0.25];
            let problems: Vec<_> = shares
                .iter()
                .map(|share| {
                    let mut problem = b.ctx.problem(w, &corridor, &line, solution.stages);
                    problem.sites.iter_mut().for_each(|site| site.1 *= share);
                    problem
                })
                .collect();
            let tries = parallel_map(&problems, inputs.options.threads.min(shares.len()), |problem| {
                problem.solve().into_iter().filter(|s| s.stages == solution.stages).min_by_key(|s| s.cells)
            });
            drop(problems);
            for again in tries {
                let Some(again) = again else { continue };
                let names = naming(w, &again, &b.ctx);
                if let Ok(instances) = b.commit(w, &corridor, &again, &*names) {
                    result = Ok((again, instances));
                    break;
                }
            }
        }
        let result = match result {
            Ok((solution, instances)) => Ok(Planned { wiring: w.clone(), corridor, points, line, solution, instances }),
            Err(e) => Err(format!("segment cannot close: {}", e)),
        };
        planned.insert(w.id.clone(), result);
    }

    // links, edits and budgets
    for bus in &buses.buses {
        if let Some(reason) = early_open.get(&bus.name) {
            links.push(open_link(&b.ctx, bus, reason.clone()));
            continue;
        }
        match bus.class {
            BusClass::P2p => {
                let mut link = link_of(&mut b, bus, &[bus.name.clone()], &planned, None);
                if let Some(reason) = staged_open.get(&bus.name) {
                    if link.status == LinkStatus::Closed {
                        link.status = LinkStatus::Open;
                        link.reason = Some(reason.clone());
                    }
                }
                if let Some(check) = loops.get(&bus.name).or_else(|| credit_of.get(bus.name.as_str()).and_then(|f| loops.get(*f))) {
                    if bus.credit.is_some() {
                        link.credit_loop = Some(check.clone());
                    }
                }
                links.push(link);
            }
            BusClass::Balanced => {
                let ids: Vec<String> = (0..bus.to.len()).map(|k| format!("{}_t{}", bus.name, k)).collect();
                let mut link = link_of(&mut b, bus, &ids, &planned, fanouts.get(&bus.name));
                if link.status != LinkStatus::Open {
                    for (k, sink) in bus.to.iter().enumerate() {
                        let count = planned.get(&ids[k]).and_then(|p| p.as_ref().ok()).map_or(0, |p| p.solution.stages);
                        link.sink_stages.insert(sink.to_string(), count);
                    }
                }
                links.push(link);
            }
            BusClass::Broadcast | BusClass::Collection => {}
        }
    }

    let mut tree_plan = None;
    let mut tree_drain = None;
    if let (Some(state), Some(rsp)) = (tree_state, tree_pair) {
        let req = request_bus.unwrap();
        let (req_link, rsp_link, plan, drain) = finish_tree(&mut b, req, rsp, &state, &planned);
        tree_drain = Some(drain);
        links.push(req_link);
        links.push(rsp_link);
        tree_plan = Some(plan);
    }
    links.sort_by_key(|l| buses.buses.iter().position(|x| x.name == l.name));
    for link in links.iter_mut() {
        if link.status == LinkStatus::Closed && b.kept_links.contains(&link.name) {
            link.status = LinkStatus::Kept;
        }
    }

    let reset = Some(reset_check(inputs, &links, tree_drain));
    let mut views = crate::model::PortViews::default();
    for (port, given) in &b.ctx.views {
        if *given {
            views.liberty.push(port.clone());
        } else {
            views.stand_in.push(port.clone());
        }
    }
    let mut branches = BTreeMap::new();
    for (group, partitions) in &b.branches {
        if partitions.len() > 1 {
            return Err(Error::internal(format!("register group {} hangs on more than one partition branch: {}", group, partitions.iter().cloned().collect::<Vec<_>>().join(", "))));
        }
        branches.insert(group.clone(), partitions.iter().next().unwrap().clone());
    }
    let clock_model = &b.ctx.clock;
    let clock = ClockRecord {
        common_point: clock_model.common_point.clone(),
        latency_ps: [("slow".to_string(), clock_model.latency[0]), ("fast".to_string(), clock_model.latency[1])].into_iter().collect(),
        source: [("slow".to_string(), clock_model.source[0].clone()), ("fast".to_string(), clock_model.source[1].clone())].into_iter().collect(),
        branches,
    };
    Ok(Plan { links, tree: tree_plan, changes: b.changes, guides: b.guides, budgets: b.budgets, reset, views, clock: Some(clock) })
}

/// Longest drain of the unreset stage flops against the bus file's reset_cycles. A mesh link
/// drains in its credit loop (its stages both ways and the registered ports), the root bus in
/// the registers of its longest round trip plus the four boundary registers.
fn reset_check(inputs: &Inputs, links: &[LinkPlan], tree_drain: Option<(u32, String)>) -> ResetCheck {
    let buses = &inputs.buses;
    let stages = |name: &str| links.iter().find(|l| l.name == name).map_or(0, |l| l.stages);
    let credit_buses: BTreeSet<&str> = buses.buses.iter().filter_map(|x| x.credit.as_deref()).collect();
    let mut worst = (0u32, String::new());
    let mut consider = |cycles: u32, name: String| {
        if cycles > worst.0 {
            worst = (cycles, name);
        }
    };
    for bus in buses.buses.iter().filter(|x| x.class == BusClass::P2p) {
        match &bus.credit {
            Some(credit) => consider(buses.loop_base + stages(&bus.name) + stages(credit), format!("{} and {}", bus.name, credit)),
            None if !credit_buses.contains(bus.name.as_str()) => consider(stages(&bus.name) + 2, bus.name.clone()),
            None => {}
        }
    }
    if let Some((cycles, name)) = tree_drain {
        consider(cycles, name);
    }
    ResetCheck {
        reset_cycles: buses.reset_cycles,
        drain_cycles: worst.0,
        fits: buses.reset_cycles.map_or(false, |n| n > worst.0),
        worst: worst.1,
    }
}

fn p2p_wiring(ctx: &Ctx, bus: &crate::model::Bus) -> Result<Wiring> {
    let from = ctx.pin_point(&bus.name, &bus.from[0], bus.width)?;
    let to = ctx.pin_point(&bus.name, &bus.to[0], bus.width)?;
    Ok(Wiring {
        id: bus.name.clone(),
        bus: bus.name.clone(),
        width: bus.width,
        from,
        to,
        source_port: Some(ctx.port_end(&bus.name, &bus.from[0], bus.width, DelayKind::Output)?),
        sink_port: Some(ctx.port_end(&bus.name, &bus.to[0], bus.width, DelayKind::Input)?),
        source: Source::Port { driver: ctx.port_driver(&bus.from[0]) },
        sink: ctx.port_sink(&bus.to[0]),
        source_extra_load: 0.0,
        first_within_um: None,
        from_name: format!("{}/{}", bus.from[0].inst, bus.from[0].bit_pin(bus.width, 0)),
        to_name: format!("{}/{}", bus.to[0].inst, bus.to[0].bit_pin(bus.width, 0)),
        invert: false,
        near_source: 0,
        source_clock: ctx.clock_pin(&bus.from[0].inst),
        sink_clock: ctx.clock_pin(&bus.to[0].inst),
        direct_anchor: Anchor::Root,
    })
}

/// Buffer at the source of a balanced bus, one per bit, that drives every branch.
#[derive(Clone, Debug)]
struct FanoutCell {
    name: String,
    cell: usize,
    at: Point,
    orient: Orient,
}

/// Places the fanout buffers of a balanced bus on the free sites nearest its source pin. The
/// buffer is the one with the least late delay from the port into `load`.
fn fanout_buffer(ctx: &mut Ctx, bus: &crate::model::Bus, pin: Point, load: f64) -> Result<(Vec<FanoutCell>, Source)> {
    let driver = ctx.port_driver(&bus.from[0]);
    let slow = &ctx.slow;
    let delay = |buffer: usize| {
        let cap = slow.cells[buffer].input_cap;
        let stub = slow.stage_late(driver, slow.clock_slew, 0.0, 0.0, 0.0, cap);
        let out = slow.stage_late(buffer, stub.load_slew, load, 0.0, 0.0, 0.0);
        if out.driver_slew <= ctx.settings.max_slew && load <= slow.cells[buffer].max_capacitance * (1.0 - ctx.inputs.options.cap_margin / 100.0) {
            stub.delay() + out.delay()
        } else {
            f64::INFINITY
        }
    };
    let buffer = ctx
        .cells
        .repeaters
        .iter()
        .copied()
        .filter(|&c| slow.cells[c].role == Role::Buffer)
        .min_by(|&a, &b| delay(a).partial_cmp(&delay(b)).unwrap())
        .ok_or_else(|| err_at(&bus.name, "no buffer for the fanout of a balanced bus"))?;
    let width = ctx.cells.info[buffer].width;
    let mut cells = Vec::new();
    for bit in 0..bus.width {
        // the buffer goes on the nearest site within the row share, near the pin if it can
        let (at, orient) = ctx
            .place_near(pin, width)
            .or_else(|| ctx.place_anywhere(pin, width))
            .ok_or_else(|| err_at(&bus.name, format!("no free row site within the row share {} for the fanout buffer", ctx.inputs.options.row_share)))?;
        cells.push(FanoutCell { name: format!("bp_{}_r0_b{}", bus.name, bit), cell: buffer, at, orient });
    }
    let um = ctx.inputs.technology.um(cells[0].at.manhattan(&pin));
    let wire = ctx.late_bound();
    Ok((cells, Source::Fanout { driver, buffer, stub_c: wire.c * um, stub_r: wire.r * um, stub_k: wire.k }))
}

/// Instance names: bp_<wire>_s<stage>_b<bit> for stage flops, bp_<wire>_r<index>_b<bit> for
/// repeaters.
fn naming(w: &Wiring, solution: &Solution, ctx: &Ctx) -> Box<dyn Fn(usize, u32) -> String> {
    let mut labels = Vec::new();
    let (mut stage, mut repeater) = (0, 0);
    for p in &solution.placed {
        if ctx.slow.cells[p.cell].role == Role::Flop {
            stage += 1;
            labels.push(format!("s{}", stage));
        } else {
            repeater += 1;
            labels.push(format!("r{}", repeater));
        }
    }
    let id = w.id.clone();
    Box::new(move |k, bit| format!("bp_{}_{}_b{}", id, labels[k], bit))
}

fn reach_um(ctx: &Ctx) -> f64 {
    let m = &ctx.modes[0];
    let l = ctx.clock.latency[0];
    let options = &ctx.inputs.options;
    let budget = m.period + m.early * l - m.setup_uncertainty - (options.skew_ps + options.setup_margin_ps) - m.late * l;
    let bound = ctx.late_bound();
    let wire = Wire { r: options.detour * bound.r, c: options.detour * bound.c, k: bound.k };
    delay::reach(&ctx.slow, ctx.cells.flops[0], &ctx.cells.repeaters, wire, budget, m.late, ctx.settings.max_slew)
}

/// Net edits for one bit of a planned wire: the chain is cut into the net `from_net` that
/// the start drives, and the sink pins named in `sinks` move to the last new net.
fn chain_edits(b: &mut Builder, p: &Planned, bit: u32, from_net: &str, sinks: &[(String, String)], link: &str) {
    let clock = b.ctx.inputs.buses.clock.clone();
    let mut net = from_net.to_string();
    for (k, placed) in p.solution.placed.iter().enumerate() {
        let (name, at, orient) = p.instances[k][bit as usize].clone();
        let info = b.ctx.cells.info[placed.cell].clone();
        b.changes.push(Change::AddInst { name: name.clone(), master: info.name.clone(), x: at.x, y: at.y, orient, link: link.to_string() });
        b.changes.push(Change::Connect { inst: name.clone(), pin: info.input[0].clone(), net: net.clone(), link: link.to_string() });
        if let Some(ck) = &info.clock {
            b.changes.push(Change::Connect { inst: name.clone(), pin: ck.clone(), net: clock.clone(), link: link.to_string() });
        }
        let out = format!("{}_o", name);
        b.changes.push(Change::AddNet { name: out.clone(), link: link.to_string() });
        b.changes.push(Change::Connect { inst: name.clone(), pin: info.output.clone(), net: out.clone(), link: link.to_string() });
        net = out;
    }
    for (inst, pin) in sinks {
        let old = b.ctx.inputs.design.floorplan.net_of(inst, pin).unwrap_or(from_net).to_string();
        if old == net {
            continue;
        }
        b.changes.push(Change::Disconnect { inst: inst.clone(), pin: pin.clone(), net: old, link: link.to_string() });
        b.changes.push(Change::Connect { inst: inst.clone(), pin: pin.clone(), net: net.clone(), link: link.to_string() });
    }
}

/// Guides: each net runs from one element's point to the next.
fn guides_for(b: &mut Builder, p: &Planned, bit: u32, first_net: &str) {
    let mut cuts = vec![0];
    cuts.extend(p.solution.placed.iter().map(|e| e.point));
    cuts.push(p.points.len() - 1);
    for (k, w) in cuts.windows(2).enumerate() {
        let net = if k == 0 { first_net.to_string() } else { format!("{}_o", p.instances[k - 1][bit as usize].0) };
        b.guides.push(NetGuide { net, path: p.points[w[0]..=w[1]].to_vec(), layers: b.ctx.layers.clone() });
    }
}

/// Budgets of the partition ports at both ends of a planned wire: what the plan delivers to
/// each port in the frame of the partition's own check, from the edge at its clock pin and
/// without the uncertainty that the plan charged there, since that check charges its own.
fn budget_of(b: &mut Builder, p: &Planned) {
    let segments = &p.solution.segments;
    let (Some(first), Some(last)) = (segments.first(), segments.last()) else { return };
    let direct = segments.len() == 1;
    let ctx = &b.ctx;
    let problem = ctx.problem(&p.wiring, &p.corridor, &p.line, u32::MAX);

    // earliest arrival at each corner, as hold slack with no uncertainty and no hold time at a port
    let mut earliest = [None, None];
    for corner in [Corner::Slow, Corner::Fast] {
        let mut at = problem.clone();
        if corner == Corner::Slow {
            at.fast = &ctx.slow;
            if let (Sink::Port { cap, max_transition, .. }, Some(PortEnd { view: Some(v), .. })) = (at.sink, &p.wiring.sink_port) {
                at.sink = Sink::Port { cap, fast_cap: v.slow_min_cap, max_transition };
            }
        }
        at.modes = ctx.limits_at(&p.wiring, corner, false);
        earliest[corner as usize] = at.evaluate(&p.solution.placed).map(|s| (s.segments[0].hold.clone(), s.segments[s.segments.len() - 1].hold.clone()));
    }
    let worst = |values: &[f64]| values.iter().copied().fold(f64::INFINITY, f64::min);
    let mut budgets = Vec::new();

    if let Some(port) = &p.wiring.source_port {
        let load = problem.source_load_delay(&p.solution.placed);
        let period = port.internal + port.max;
        let launch = port.view.map_or(port.internal, |v| v.late);
        let max_ps = ctx
            .modes
            .iter()
            .enumerate()
            .map(|(k, m)| period - launch - ctx.charged(m, &p.wiring, true, direct)[0] - first.setup[k] - m.late * load)
            .fold(f64::MIN, f64::max);
        let min_ps = [Corner::Slow, Corner::Fast].map(|corner| {
            let c = corner as usize;
            let model = if corner == Corner::Slow { &ctx.slow } else { &ctx.fast };
            let floor = match p.wiring.source {
                Source::Port { driver } | Source::Fanout { driver, .. } => model.cells[driver].early(model.clock_slew, 0.0).0,
                Source::Flop { cell } => model.cells[cell].early(model.clock_slew, 0.0).0,
            };
            let Some((hold, _)) = &earliest[c] else { return f64::NAN };
            ctx.modes
                .iter()
                .enumerate()
                .map(|(k, m)| hold[k] - port.view.map_or((-port.min).max(m.early * floor), |v| v.early[c]))
                .fold(f64::INFINITY, f64::min)
        });
        budgets.push(PortBudget {
            master: port.master.clone(),
            inst: port.endpoint.inst.clone(),
            port: port.endpoint.port.clone(),
            width: p.wiring.width,
            kind: DelayKind::Output,
            max_ps: round1(max_ps),
            min_ps: min_ps.map(round1),
        });
    }
    if let Some(port) = &p.wiring.sink_port {
        let period = port.internal + port.max;
        let capture = port.view.map_or(port.internal, |v| v.late);
        let max_ps = ctx
            .modes
            .iter()
            .enumerate()
            .map(|(k, m)| period - capture - ctx.charged(m, &p.wiring, direct, true)[0] - last.setup[k])
            .fold(f64::MIN, f64::max);
        let min_ps = [Corner::Slow, Corner::Fast].map(|corner| {
            let c = corner as usize;
            let Some((_, hold)) = &earliest[c] else { return f64::NAN };
            worst(hold) + port.view.map_or(port.min, |v| v.early[c])
        });
        budgets.push(PortBudget {
            master: port.master.clone(),
            inst: port.endpoint.inst.clone(),
            port: port.endpoint.port.clone(),
            width: p.wiring.width,
            kind: DelayKind::Input,
            max_ps: round1(max_ps),
            min_ps: min_ps.map(round1),
        });
    }
    b.budgets.extend(budgets);
}

/// Length, corridor and bends of the longest routed wire of an open link.
fn routed_extent(b: &Builder, link: &mut LinkPlan, ids: &[String]) {
    for id in ids {
        if let Some((corridor, length, bends)) = b.routed.get(id) {
            if *length > link.length_um {
                link.length_um = *length;
                link.corridor = corridor.clone();
                link.bends = *bends;
            }
        }
    }
}

fn link_of(
    b: &mut Builder,
    bus: &crate::model::Bus,
    ids: &[String],
    planned: &BTreeMap<String, std::result::Result<Planned, String>>,
    fanout: Option<&(Point, Vec<FanoutCell>)>,
) -> LinkPlan {
    let mut link = open_link(&b.ctx, bus, String::new());
    let mut reasons = Vec::new();
    let mut parts = Vec::new();
    for id in ids {
        match planned.get(id) {
            Some(Ok(p)) => parts.push(p.clone()),
            Some(Err(e)) => reasons.push(e.clone()),
            None => reasons.push("not planned".into()),
        }
    }
    if !reasons.is_empty() {
        reasons.dedup();
        link.reason = Some(reasons.join("; "));
        routed_extent(b, &mut link, ids);
        return link;
    }
    link.status = LinkStatus::Closed;
    link.reason = None;
    let mut slack: BTreeMap<String, f64> = BTreeMap::new();
    for p in &parts {
        let farthest = p.line.length();
        if farthest > link.length_um {
            link.length_um = round1(farthest);
            link.corridor = corners(&p.points);
            link.bends = turns(&link.corridor);
        }
        link.stages = link.stages.max(p.solution.stages);
        link.flops += p.solution.stages * p.wiring.width;
        let reps = p.solution.placed.iter().filter(|e| b.ctx.slow.cells[e.cell].role != Role::Flop).count() as u32;
        link.repeaters += reps * p.wiring.width;
        for (k, v) in slack_map(&b.ctx, &p.solution) {
            let e = slack.entry(k).or_insert(f64::INFINITY);
            *e = e.min(v);
        }
        let (segments, wire) = records(&b.ctx, p);
        link.segments.extend(segments);
        link.wires.push(wire);
        for (group, partition) in branches(p) {
            b.branches.entry(group).or_default().insert(partition);
        }
    }
    link.slack_ps = slack;

    // edits: the source net of each bit, or its fanout buffer, feeds every branch
    let source = &bus.from[0];
    let mut start_nets = Vec::new();
    for bit in 0..bus.width {
        let src_pin = source.bit_pin(bus.width, bit);
        let net = b.ctx.inputs.design.floorplan.net_of(&source.inst, &src_pin).unwrap_or("").to_string();
        match fanout {
            Some((pin, cells)) => {
                let cell = &cells[bit as usize];
                let info = b.ctx.cells.info[cell.cell].clone();
                let link_name = bus.name.clone();
                b.changes.push(Change::AddInst { name: cell.name.clone(), master: info.name.clone(), x: cell.at.x, y: cell.at.y, orient: cell.orient, link: link_name.clone() });
                b.changes.push(Change::Connect { inst: cell.name.clone(), pin: info.input[0].clone(), net: net.clone(), link: link_name.clone() });
                let out = format!("{}_o", cell.name);
                b.changes.push(Change::AddNet { name: out.clone(), link: link_name.clone() });
                b.changes.push(Change::Connect { inst: cell.name.clone(), pin: info.output.clone(), net: out.clone(), link: link_name });
                b.guides.push(NetGuide { net: net.clone(), path: vec![*pin, cell.at], layers: b.ctx.layers.clone() });
                start_nets.push(out);
            }
            None => start_nets.push(net),
        }
    }
    if let Some((_, cells)) = fanout {
        link.repeaters += cells.len() as u32;
    }
    for p in &parts {
        let sink = p.wiring.sink_port.as_ref().map(|s| s.endpoint.clone()).unwrap_or_else(|| bus.to[0].clone());
        for bit in 0..bus.width {
            let net = start_nets[bit as usize].clone();
            let sinks = vec![(sink.inst.clone(), sink.bit_pin(bus.width, bit))];
            chain_edits(b, p, bit, &net, &sinks, &bus.name);
            guides_for(b, p, bit, &net);
        }
        budget_of(b, p);
    }
    link
}

struct TreeState {
    tree: Tree,
    /// endpoint i: (request sink, response source)
    endpoints: Vec<(Endpoint, Endpoint)>,
    wirings: Vec<Wiring>,
}

fn node_position(ctx: &Ctx, at: Point, need: f64) -> Point {
    // nearest corridor-usable cell whose window holds the node's cells
    let (ix, iy) = ctx.grid.nearest_cell(at);
    let mut best = (Dbu::MAX, at);
    for c in 0..ctx.route.blocked.len() {
        if ctx.route.blocked[c] || ctx.window_room(c) < need {
            continue;
        }
        let (x, y) = ctx.route.xy(c);
        let p = ctx.grid.center(x, y);
        let d = p.manhattan(&ctx.grid.center(ix, iy));
        if d < best.0 {
            best = (d, p);
        }
    }
    best.1
}

fn tree_wirings(ctx: &Ctx, req: &crate::model::Bus, rsp: &crate::model::Bus) -> Result<TreeState> {
    let root_req = &req.from[0];
    let root_rsp = &rsp.to[0];
    let mut endpoints = Vec::new();
    for sink in &req.to {
        let source = rsp
            .from
            .iter()
            .find(|e| e.inst == sink.inst)
            .ok_or_else(|| err_at(&rsp.name, format!("no response from {}", sink.inst)))?;
        endpoints.push((sink.clone(), source.clone()));
    }
    let um = |p: Point| (ctx.inputs.technology.um(p.x), ctx.inputs.technology.um(p.y));
    let root_at = ctx.pin_point(&req.name, root_req, req.width)?;
    let mut points = Vec::new();
    for (sink, _) in &endpoints {
        points.push(um(ctx.pin_point(&req.name, sink, req.width)?));
    }
    let mut tree = Tree::build(um(root_at), &points, ctx.inputs.options.degree as usize);

    let flop = ctx.cells.node_flop;
    let flop_area = ctx.cells.info[flop].area;
    let mut node_at = Vec::new();
    for n in &tree.nodes {
        let k = n.children.len();
        let or_area = ctx.cells.or.get(&k.min(4)).map_or(0.0, |&g| ctx.cells.info[g].area);
        let need = flop_area * (k as f64 * req.width as f64 + rsp.width as f64) + or_area * rsp.width as f64;
        let p = node_position(ctx, Point::new(ctx.inputs.technology.dbu(n.x), ctx.inputs.technology.dbu(n.y)), need);
        node_at.push(p);
    }
    for (i, p) in node_at.iter().enumerate() {
        tree.nodes[i].x = ctx.inputs.technology.um(p.x);
        tree.nodes[i].y = ctx.inputs.technology.um(p.y);
    }
    for n in &tree.nodes {
        if n.children.len() > 4 || (n.children.len() > 1 && !ctx.cells.or.contains_key(&n.children.len())) {
            return Err(err_at(&rsp.name, format!("no usable OR cell with {} inputs for a tree node", n.children.len())));
        }
    }

    let gate = |n: usize| -> Sink {
        let k = tree.nodes[n].children.len();
        match ctx.cells.or.get(&k) {
            Some(&g) if k > 1 => Sink::Or { gate: g, flop },
            _ => Sink::Flop { cell: flop, count: 1 },
        }
    };
    let mut wirings = Vec::new();
    let base = |id: String, bus: &str, width: u32, from: Point, to: Point| Wiring {
        id,
        bus: bus.to_string(),
        width,
        from,
        to,
        source_port: None,
        sink_port: None,
        source: Source::Flop { cell: flop },
        sink: Sink::Flop { cell: flop, count: 1 },
        source_extra_load: 0.0,
        first_within_um: None,
        from_name: String::new(),
        to_name: String::new(),
        invert: ctx.cells.info[flop].inverting,
        near_source: 0,
        source_clock: None,
        sink_clock: None,
        direct_anchor: Anchor::Root,
    };
    let pin_name = |e: &Endpoint, width: u32| format!("{}/{}", e.inst, e.bit_pin(width, 0));

    // root ports to node 0
    let mut w = base(format!("{}_root", req.name), &req.name, req.width, root_at, node_at[0]);
    w.source_port = Some(ctx.port_end(&req.name, root_req, req.width, DelayKind::Output)?);
    w.source = Source::Port { driver: ctx.port_driver(root_req) };
    w.invert = false;
    w.sink = Sink::Flop { cell: flop, count: tree.nodes[0].children.len() as u32 };
    w.from_name = pin_name(root_req, req.width);
    w.to_name = format!("bp_{}_n0", req.name);
    w.source_clock = ctx.clock_pin(&root_req.inst);
    // A node within the local reach of the root's clock pin hangs all its registers on the
    // root's branch, like a stage flop there, and a node beyond it on the branch of its nearest
    // endpoint within the reach. With no branch, every wire out of a node starts with a segment
    // that pays the whole latency and needs its hold delay beside the node, and on arrangement A
    // the rows beside the root and beside u_tile_1_1 could not hold it.
    let reach = ctx.inputs.options.local_reach_um;
    let within = |at: Point, inst: &str| ctx.clock_pin(inst).filter(|(_, pin)| ctx.distance_um(at, *pin) <= reach);
    let node_clock: Vec<Option<(String, Point)>> = (0..tree.nodes.len())
        .map(|n| {
            let at = node_at[n];
            within(at, &root_req.inst).or_else(|| {
                tree.nodes[n]
                    .children
                    .iter()
                    .filter_map(|c| match *c {
                        Child::Endpoint(e) => within(at, &endpoints[e].0.inst),
                        Child::Node(_) => None,
                    })
                    .min_by(|a, b| ctx.distance_um(at, a.1).total_cmp(&ctx.distance_um(at, b.1)))
            })
        })
        .collect();
    w.sink_clock = node_clock[0].clone();
    wirings.push(w);
    let rsp_at = ctx.pin_point(&rsp.name, root_rsp, rsp.width)?;
    let mut w = base(format!("{}_root", rsp.name), &rsp.name, rsp.width, node_at[0], rsp_at);
    w.sink_port = Some(ctx.port_end(&rsp.name, root_rsp, rsp.width, DelayKind::Input)?);
    w.sink = ctx.port_sink(root_rsp);
    w.from_name = format!("bp_{}_n0", rsp.name);
    w.to_name = pin_name(root_rsp, rsp.width);
    w.sink_clock = ctx.clock_pin(&root_rsp.inst);
    w.source_clock = node_clock[0].clone();
    wirings.push(w);

    for (n, node) in tree.nodes.iter().enumerate() {
        for (slot, child) in node.children.iter().enumerate() {
            let (to, req_sink, req_port, rsp_source, rsp_port) = match *child {
                Child::Node(c) => (node_at[c], Sink::Flop { cell: flop, count: tree.nodes[c].children.len() as u32 }, None, Source::Flop { cell: flop }, None),
                Child::Endpoint(e) => {
                    let (sink, source) = &endpoints[e];
                    let at = ctx.pin_point(&req.name, sink, req.width)?;
                    let req_port = ctx.port_end(&req.name, sink, req.width, DelayKind::Input)?;
                    let rsp_port = ctx.port_end(&rsp.name, source, rsp.width, DelayKind::Output)?;
                    (at, ctx.port_sink(sink), Some(req_port), Source::Port { driver: ctx.port_driver(source) }, Some(rsp_port))
                }
            };
            let mut w = base(format!("{}_n{}c{}", req.name, n, slot), &req.name, req.width, node_at[n], to);
            w.sink = req_sink;
            w.sink_port = req_port;
            w.from_name = format!("bp_{}_n{}c{}", req.name, n, slot);
            w.to_name = match *child {
                Child::Node(c) => format!("bp_{}_n{}", req.name, c),
                Child::Endpoint(e) => pin_name(&endpoints[e].0, req.width),
            };
            w.source_clock = node_clock[n].clone();
            match *child {
                Child::Node(c) => w.sink_clock = node_clock[c].clone(),
                Child::Endpoint(e) => w.sink_clock = ctx.clock_pin(&endpoints[e].0.inst),
            }
            wirings.push(w);
            let rsp_from = match *child {
                Child::Endpoint(e) => ctx.pin_point(&rsp.name, &endpoints[e].1, rsp.width)?,
                Child::Node(_) => to,
            };
            let mut w = base(format!("{}_n{}c{}", rsp.name, n, slot), &rsp.name, rsp.width, rsp_from, node_at[n]);
            w.source = rsp_source;
            w.invert = rsp_port.is_none() && ctx.cells.info[flop].inverting;
            w.source_port = rsp_port;
            w.sink = gate(n);
            w.from_name = match *child {
                Child::Node(c) => format!("bp_{}_n{}", rsp.name, c),
                Child::Endpoint(e) => pin_name(&endpoints[e].1, rsp.width),
            };
            w.to_name = format!("bp_{}_n{}", rsp.name, n);
            w.sink_clock = node_clock[n].clone();
            match *child {
                Child::Node(c) => w.source_clock = node_clock[c].clone(),
                Child::Endpoint(e) => w.source_clock = ctx.clock_pin(&endpoints[e].1.inst),
            }
            wirings.push(w);
        }
    }
    // an edge with a branch at both ends shares it with no stage only when both are the same
    for w in wirings.iter_mut() {
        if let (Some(source), Some(sink)) = (&w.source_clock, &w.sink_clock) {
            w.direct_anchor = if source.0 == sink.0 { Anchor::Source } else { Anchor::Root };
        }
    }
    Ok(TreeState { tree, endpoints, wirings })
}

fn finish_tree(
    b: &mut Builder,
    req: &crate::model::Bus,
    rsp: &crate::model::Bus,
    state: &TreeState,
    planned: &BTreeMap<String, std::result::Result<Planned, String>>,
) -> (LinkPlan, LinkPlan, TreePlan, (u32, String)) {
    let tree = &state.tree;
    let req_ids: Vec<String> = state.wirings.iter().filter(|w| w.bus == req.name).map(|w| w.id.clone()).collect();
    let rsp_ids: Vec<String> = state.wirings.iter().filter(|w| w.bus == rsp.name).map(|w| w.id.clone()).collect();
    let stages = |id: &str| planned.get(id).and_then(|p| p.as_ref().ok()).map_or(0, |p| p.solution.stages);
    let root_edge = EdgeStages { request: stages(&format!("{}_root", req.name)), response: stages(&format!("{}_root", rsp.name)) };
    let service = rsp.service.unwrap_or(0);
    let timeout = rsp.timeout.unwrap_or(u32::MAX);
    let (round_trip, _) = tree::round_trip(
        tree,
        root_edge,
        |n, child| {
            let slot = tree.nodes[n].children.iter().position(|c| *c == child).unwrap();
            EdgeStages { request: stages(&format!("{}_n{}c{}", req.name, n, slot)), response: stages(&format!("{}_n{}c{}", rsp.name, n, slot)) }
        },
        service,
    );

    // both buses of the tree stand or fall together
    let mut reasons: Vec<String> = Vec::new();
    for id in req_ids.iter().chain(rsp_ids.iter()) {
        if let Some(Err(e)) = planned.get(id) {
            if !reasons.contains(e) {
                reasons.push(e.clone());
            }
        }
    }
    // a round trip beyond the timeout is still staged for timing and left open
    let late = (round_trip >= timeout).then(|| format!("round trip {} >= timeout {}", round_trip, timeout));
    // registers on the longest path in each direction, node registers included
    let mut longest = (0u32, 0u32);
    let mut drain = (0u32, String::new());
    let mut per_endpoint = Vec::new();
    for e in 0..tree.endpoints() {
        let path = tree.path_to(e);
        let mut down = root_edge.request;
        let mut up = root_edge.response;
        for (i, &n) in path.iter().enumerate() {
            let child = if i + 1 < path.len() { Child::Node(path[i + 1]) } else { Child::Endpoint(e) };
            let slot = tree.nodes[n].children.iter().position(|c| *c == child).unwrap();
            down += stages(&format!("{}_n{}c{}", req.name, n, slot)) + 1;
            up += stages(&format!("{}_n{}c{}", rsp.name, n, slot)) + 1;
        }
        longest = (longest.0.max(down), longest.1.max(up));
        per_endpoint.push(crate::model::TreeEndpoint { inst: state.endpoints[e].0.inst.clone(), request_stages: down, response_stages: up });
        if down + up + 4 > drain.0 {
            drain = (down + up + 4, format!("{} and {} to {}", req.name, rsp.name, state.endpoints[e].0.inst));
        }
    }

    let plan_side = |b: &mut Builder, bus: &crate::model::Bus, ids: &[String], registers: u32| -> LinkPlan {
        let mut link = open_link(&b.ctx, bus, String::new());
        if !reasons.is_empty() {
            link.reason = Some(reasons.join("; "));
            routed_extent(b, &mut link, ids);
            return link;
        }
        link.status = LinkStatus::Closed;
        link.reason = None;
        let mut slack: BTreeMap<String, f64> = BTreeMap::new();
        for id in ids {
            let p = planned[id].as_ref().unwrap();
            if p.line.length() > link.length_um {
                link.length_um = round1(p.line.length());
                link.corridor = corners(&p.points);
                link.bends = turns(&link.corridor);
            }
            link.flops += p.solution.stages * bus.width;
            let reps = p.solution.placed.iter().filter(|e| b.ctx.slow.cells[e.cell].role != Role::Flop).count() as u32;
            link.repeaters += reps * bus.width;
            for (k, v) in slack_map(&b.ctx, &p.solution) {
                let e = slack.entry(k).or_insert(f64::INFINITY);
                *e = e.min(v);
            }
            let (segments, wire) = records(&b.ctx, p);
            link.segments.extend(segments);
            link.wires.push(wire);
            for (group, partition) in branches(p) {
                b.branches.entry(group).or_default().insert(partition);
            }
        }
        link.stages = registers;
        link.slack_ps = slack;
        for (e, ends) in state.endpoints.iter().enumerate() {
            let counts = &per_endpoint[e];
            let (pin, count) = if bus.name == req.name { (&ends.0, counts.request_stages) } else { (&ends.1, counts.response_stages) };
            link.sink_stages.insert(pin.to_string(), count);
        }
        let nodes = tree.nodes.iter().map(|n| if bus.name == req.name { n.children.len() as u32 } else { 1 }).sum::<u32>();
        link.flops += nodes * bus.width;
        link
    };
    let mut req_link = plan_side(b, req, &req_ids, longest.0);
    let mut rsp_link = plan_side(b, rsp, &rsp_ids, longest.1);

    if req_link.status == LinkStatus::Closed && rsp_link.status == LinkStatus::Closed {
        tree_edits(b, req, rsp, state, planned);
        for id in req_ids.iter().chain(rsp_ids.iter()) {
            if let Some(Ok(p)) = planned.get(id) {
                budget_of(b, p);
            }
        }
        if let Some(reason) = &late {
            for link in [&mut req_link, &mut rsp_link] {
                link.status = LinkStatus::Open;
                link.reason = Some(reason.clone());
            }
        }
    }

    let nodes = tree
        .nodes
        .iter()
        .enumerate()
        .map(|(i, n)| TreeNode {
            name: format!("bp_{}_n{}", rsp.name, i),
            x: b.ctx.inputs.technology.dbu(n.x),
            y: b.ctx.inputs.technology.dbu(n.y),
            parent: n.parent.map(|p| format!("bp_{}_n{}", rsp.name, p)),
            children: n
                .children
                .iter()
                .map(|c| match c {
                    Child::Node(k) => format!("bp_{}_n{}", rsp.name, k),
                    Child::Endpoint(e) => state.endpoints[*e].0.inst.clone(),
                })
                .collect(),
        })
        .collect();
    let plan = TreePlan {
        degree: b.ctx.inputs.options.degree,
        nodes,
        round_trip_cycles: round_trip,
        timeout: rsp.timeout.unwrap_or(0),
        service,
        endpoints: per_endpoint,
    };
    (req_link, rsp_link, plan, drain)
}

/// Rebuilds both buses as the tree: node flops and OR gates, the edge chains, the removal of
/// the original OR gates, and the moves of every endpoint pin.
fn tree_edits(
    b: &mut Builder,
    req: &crate::model::Bus,
    rsp: &crate::model::Bus,
    state: &TreeState,
    planned: &BTreeMap<String, std::result::Result<Planned, String>>,
) {
    let tree = &state.tree;
    let flop = b.ctx.cells.node_flop;
    let info = b.ctx.cells.info[flop].clone();
    let clock = b.ctx.inputs.buses.clock.clone();
    let dbu = |um: f64| b.ctx.inputs.technology.dbu(um);
    let get = |id: &str| planned[id].as_ref().unwrap().clone();

    // original response gates go first
    let floorplan = &b.ctx.inputs.design.floorplan;
    let mut gates: BTreeSet<String> = BTreeSet::new();
    let root_rsp = &rsp.to[0];
    for bit in 0..rsp.width {
        let pin = root_rsp.bit_pin(rsp.width, bit);
        let mut stack: Vec<String> = floorplan.net_of(&root_rsp.inst, &pin).map(|n| vec![n.to_string()]).unwrap_or_default();
        let mut seen = BTreeSet::new();
        while let Some(net) = stack.pop() {
            if !seen.insert(net.clone()) {
                continue;
            }
            let Some(n) = floorplan.net(&net) else { continue };
            for c in &n.connections {
                let Some(comp) = floorplan.component(&c.inst) else { continue };
                let Some(m) = b.ctx.inputs.design.master_of(comp) else { continue };
                if m.is_block() {
                    continue;
                }
                let is_output = m.pin(&c.pin).map_or(false, |p| p.direction == PinDirection::Output);
                if is_output && gates.insert(c.inst.clone()) {
                    for other in m.pins.iter().filter(|p| p.direction == PinDirection::Input) {
                        if let Some(inet) = floorplan.net_of(&c.inst, &other.name) {
                            stack.push(inet.to_string());
                        }
                    }
                }
            }
        }
    }
    for g in &gates {
        b.changes.push(Change::RemoveInst { name: g.clone(), link: rsp.name.clone() });
    }

    let place = |b: &mut Builder, name: &str, master: &str, width: Dbu, at: Point, link: &str| {
        let (p, o) = match b.kept_places.get(name) {
            Some(&kept) => kept,
            None => b.ctx.place_near(at, width).or_else(|| b.ctx.place_anywhere(at, width)).unwrap_or((at, Orient::N)),
        };
        b.changes.push(Change::AddInst { name: name.to_string(), master: master.to_string(), x: p.x, y: p.y, orient: o, link: link.to_string() });
    };

    // request: root edge, then every node's split flops and child edges
    for bit in 0..req.width {
        let src_pin = req.from[0].bit_pin(req.width, bit);
        let root_net = floorplan.net_of(&req.from[0].inst, &src_pin).unwrap_or("").to_string();
        // node inputs: the net that reaches each node's split flops
        let mut node_in: Vec<String> = vec![String::new(); tree.nodes.len()];
        let p = get(&format!("{}_root", req.name));
        chain_edits(b, &p, bit, &root_net, &[], &req.name);
        guides_for(b, &p, bit, &root_net);
        node_in[0] = p.instances.last().map_or(root_net.clone(), |i| format!("{}_o", i[bit as usize].0));
        // parents first, so a node's input net exists before its split flops use it
        let mut order: Vec<usize> = (0..tree.nodes.len()).collect();
        order.sort_by_key(|&n| depth(tree, n));
        for n in order {
            let node = &tree.nodes[n];
            for (slot, child) in node.children.iter().enumerate() {
                let name = format!("bp_{}_n{}c{}_b{}", req.name, n, slot, bit);
                let at = Point::new(dbu(node.x), dbu(node.y));
                place(b, &name, &info.name, info.width, at, &req.name);
                b.changes.push(Change::Connect { inst: name.clone(), pin: info.input[0].clone(), net: node_in[n].clone(), link: req.name.clone() });
                b.changes.push(Change::Connect { inst: name.clone(), pin: info.clock.clone().unwrap_or_default(), net: clock.clone(), link: req.name.clone() });
                let out = format!("{}_o", name);
                b.changes.push(Change::AddNet { name: out.clone(), link: req.name.clone() });
                b.changes.push(Change::Connect { inst: name.clone(), pin: info.output.clone(), net: out.clone(), link: req.name.clone() });
                let edge = get(&format!("{}_n{}c{}", req.name, n, slot));
                let sinks = match child {
                    Child::Endpoint(e) => {
                        let sink = &state.endpoints[*e].0;
                        vec![(sink.inst.clone(), sink.bit_pin(req.width, bit))]
                    }
                    Child::Node(_) => vec![],
                };
                if edge.solution.placed.is_empty() && !sinks.is_empty() {
                    for (inst, pin) in &sinks {
                        let old = floorplan.net_of(inst, pin).unwrap_or("").to_string();
                        b.changes.push(Change::Disconnect { inst: inst.clone(), pin: pin.clone(), net: old, link: req.name.clone() });
                        b.changes.push(Change::Connect { inst: inst.clone(), pin: pin.clone(), net: out.clone(), link: req.name.clone() });
                    }
                } else {
                    chain_edits(b, &edge, bit, &out, &sinks, &req.name);
                }
                guides_for(b, &edge, bit, &out);
                if let Child::Node(c) = child {
                    node_in[*c] = edge.instances.last().map_or(out.clone(), |i| format!("{}_o", i[bit as usize].0));
                }
            }
        }
    }

    // response: every node ORs its children into its flop
    for bit in 0..rsp.width {
        let mut node_out: Vec<String> = vec![String::new(); tree.nodes.len()];
        // deepest nodes first, so a child's output net exists before its parent uses it
        let mut order: Vec<usize> = (0..tree.nodes.len()).collect();
        order.sort_by_key(|&n| std::cmp::Reverse(depth(tree, n)));
        for n in order {
            let node = &tree.nodes[n];
            let at = Point::new(dbu(node.x), dbu(node.y));
            let mut inputs = Vec::new();
            for (slot, child) in node.children.iter().enumerate() {
                let edge = get(&format!("{}_n{}c{}", rsp.name, n, slot));
                let start = match child {
                    Child::Endpoint(e) => {
                        let src = &state.endpoints[*e].1;
                        floorplan.net_of(&src.inst, &src.bit_pin(rsp.width, bit)).unwrap_or("").to_string()
                    }
                    Child::Node(c) => node_out[*c].clone(),
                };
                chain_edits(b, &edge, bit, &start, &[], &rsp.name);
                guides_for(b, &edge, bit, &start);
                inputs.push(edge.instances.last().map_or(start, |i| format!("{}_o", i[bit as usize].0)));
            }
            let flop_name = format!("bp_{}_n{}_b{}", rsp.name, n, bit);
            let d_net = if inputs.len() > 1 {
                let gate = b.ctx.cells.or[&inputs.len()];
                let g = b.ctx.cells.info[gate].clone();
                let gname = format!("bp_{}_n{}_or_b{}", rsp.name, n, bit);
                place(b, &gname, &g.name, g.width, at, &rsp.name);
                for (k, net) in inputs.iter().enumerate() {
                    b.changes.push(Change::Connect { inst: gname.clone(), pin: g.input[k].clone(), net: net.clone(), link: rsp.name.clone() });
                }
                let out = format!("{}_o", gname);
                b.changes.push(Change::AddNet { name: out.clone(), link: rsp.name.clone() });
                b.changes.push(Change::Connect { inst: gname, pin: g.output.clone(), net: out.clone(), link: rsp.name.clone() });
                out
            } else {
                inputs[0].clone()
            };
            place(b, &flop_name, &info.name, info.width, at, &rsp.name);
            b.changes.push(Change::Connect { inst: flop_name.clone(), pin: info.input[0].clone(), net: d_net, link: rsp.name.clone() });
            b.changes.push(Change::Connect { inst: flop_name.clone(), pin: info.clock.clone().unwrap_or_default(), net: clock.clone(), link: rsp.name.clone() });
            let out = format!("{}_o", flop_name);
            b.changes.push(Change::AddNet { name: out.clone(), link: rsp.name.clone() });
            b.changes.push(Change::Connect { inst: flop_name, pin: info.output.clone(), net: out.clone(), link: rsp.name.clone() });
            node_out[n] = out;
        }
        let edge = get(&format!("{}_root", rsp.name));
        let pin = root_rsp.bit_pin(rsp.width, bit);
        let old = floorplan.net_of(&root_rsp.inst, &pin).unwrap_or("").to_string();
        chain_edits(b, &edge, bit, &node_out[0], &[], &rsp.name);
        guides_for(b, &edge, bit, &node_out[0]);
        let last = edge.instances.last().map_or(node_out[0].clone(), |i| format!("{}_o", i[bit as usize].0));
        b.changes.push(Change::Disconnect { inst: root_rsp.inst.clone(), pin: pin.clone(), net: old, link: rsp.name.clone() });
        b.changes.push(Change::Connect { inst: root_rsp.inst.clone(), pin, net: last, link: rsp.name.clone() });
    }
}

fn depth(tree: &Tree, mut n: usize) -> usize {
    let mut d = 0;
    while let Some(p) = tree.nodes[n].parent {
        d += 1;
        n = p;
    }
    d
}

/// Buses that are kept or replanned together: a flit bus with its credit bus, the branches of
/// a balanced bus, and both buses of the root tree.
fn reuse_groups(inputs: &Inputs) -> Vec<Vec<String>> {
    let buses = &inputs.buses;
    let credit_buses: BTreeSet<&str> = buses.buses.iter().filter_map(|x| x.credit.as_deref()).collect();
    let mut groups = Vec::new();
    for bus in &buses.buses {
        match bus.class {
            BusClass::P2p if credit_buses.contains(bus.name.as_str()) => {}
            BusClass::P2p => groups.push([Some(bus.name.clone()), bus.credit.clone()].into_iter().flatten().collect()),
            BusClass::Balanced => groups.push(vec![bus.name.clone()]),
            BusClass::Collection => {
                if let Some(request) = &bus.request {
                    groups.push(vec![request.clone(), bus.name.clone()]);
                }
            }
            BusClass::Broadcast => {}
        }
    }
    groups
}

/// Earlier plans that still hold, by wire id. A group keeps its plan when every bus in it has
/// its earlier signature, every wire its earlier corridor on open grid cells, every segment
/// still closes under the current inputs, and every earlier cell is still on a free site.
fn restore(b: &mut Builder, wirings: &[Wiring], fanouts: &BTreeMap<String, (Point, Vec<FanoutCell>)>) -> BTreeMap<String, Planned> {
    let mut kept = BTreeMap::new();
    let inputs = b.ctx.inputs;
    let Some(previous) = &inputs.previous else { return kept };

    // settings that shape a plan must be the same
    let current = serde_json::to_value(&inputs.options).unwrap_or_default();
    let defaults = serde_json::to_value(crate::model::Options::default()).unwrap_or_default();
    let bound = serde_json::Value::from("bound");
    let share = serde_json::Value::from("share");
    for key in ["gcell_um", "layer_low", "layer_high", "track_share", "row_share", "skew_ps", "setup_margin_ps", "hold_margin_ps", "detour", "stage_model", "early_model", "degree", "dont_use", "slew_margin", "cap_margin", "max_wire_length_um"] {
        let earlier = match previous.options.get(key) {
            // a plan made before the margins and the detour had their defaults
            None if matches!(key, "setup_margin_ps" | "hold_margin_ps" | "detour") => defaults.get(key),
            // and before the stage model could be chosen
            None if key == "stage_model" => Some(&bound),
            // and before the early model could be chosen
            None if key == "early_model" => Some(&share),
            value => value,
        };
        if earlier != current.get(key) {
            return kept;
        }
    }
    let cells_of: BTreeMap<&str, (i64, i64, crate::geom::Orient, &str, &str)> = previous
        .changes
        .iter()
        .filter_map(|c| match c {
            Change::AddInst { name, master, x, y, orient, link } => Some((name.as_str(), (*x, *y, *orient, master.as_str(), link.as_str()))),
            _ => None,
        })
        .collect();

    let mut candidates: Vec<(Vec<String>, Vec<Planned>)> = Vec::new();
    'group: for group in reuse_groups(inputs) {
        let mut parts = Vec::new();
        for name in &group {
            let Some(bus) = inputs.buses.bus(name) else { continue 'group };
            let Some(old) = previous.links.iter().find(|l| &l.name == name) else { continue 'group };
            if old.status == LinkStatus::Open || old.signature != signature(&b.ctx, bus, "") {
                continue 'group;
            }
            for w in wirings.iter().filter(|w| &w.bus == name) {
                let Some(wire) = old.wires.iter().find(|x| x.id == w.id) else { continue 'group };
                match b.ctx.rebuild(w, wire) {
                    Some(p) => parts.push(p),
                    None => continue 'group,
                }
            }
        }
        candidates.push((group, parts));
    }

    // the kept corridors must fit the grid together
    loop {
        let fixed: Vec<(Vec<usize>, u32)> = candidates.iter().flat_map(|(_, parts)| parts.iter().map(|p| (p.corridor.cells.clone(), p.wiring.width))).collect();
        let usage = corridor::usage_of(&b.ctx.route, &fixed);
        let over: BTreeSet<usize> = corridor::over_capacity(&b.ctx.route, &usage, b.ctx.settings.corridor.band).into_iter().collect();
        if over.is_empty() {
            break;
        }
        let route = &b.ctx.route;
        let crosses = |p: &Planned| p.corridor.cells.windows(2).any(|w| corridor::edge_between(route, w[0], w[1]).map_or(false, |e| over.contains(&e)));
        let before = candidates.len();
        candidates.retain(|(_, parts)| !parts.iter().any(crosses));
        if candidates.len() == before {
            break;
        }
    }

    // loops of kept credit pairs must still fit
    candidates.retain(|(group, parts)| {
        let Some(flit) = inputs.buses.bus(&group[0]) else { return false };
        if flit.credit.is_none() || flit.class != BusClass::P2p {
            return true;
        }
        let stages: u32 = parts.iter().map(|p| p.solution.stages).sum();
        inputs.buses.loop_base + stages <= inputs.buses.depth_of(flit)
    });

    // every earlier cell of the group goes back on its own site
    for (group, parts) in candidates {
        let mut sites = b.ctx.sites.clone();
        let mut places = Vec::new();
        let mut ok = true;
        for (name, (x, y, orient, master, link)) in &cells_of {
            if !group.iter().any(|g| g == link) {
                continue;
            }
            // fanout buffers are placed anew before this, and must land where they were
            if let Some(cell) = fanouts.values().flat_map(|(_, cells)| cells.iter()).find(|c| c.name == *name) {
                if cell.at != Point::new(*x, *y) || cell.orient != *orient || b.ctx.cells.info[cell.cell].name != *master {
                    ok = false;
                    break;
                }
                continue;
            }
            let Some(m) = inputs.design.macros.get(*master) else {
                ok = false;
                break;
            };
            let at = Point::new(*x, *y);
            if sites.take(at, m.width, *orient).is_err() {
                ok = false;
                break;
            }
            places.push((name.to_string(), (at, *orient)));
        }
        let mut restored = Vec::new();
        for mut p in parts {
            if !ok {
                break;
            }
            let names = naming(&p.wiring, &p.solution, &b.ctx);
            let mut instances = Vec::new();
            for k in 0..p.solution.placed.len() {
                let mut bits = Vec::new();
                for bit in 0..p.wiring.width {
                    let name = names(k, bit);
                    match places.iter().find(|(n, _)| *n == name) {
                        Some((_, (at, orient))) if cells_of[name.as_str()].3 == b.ctx.cells.info[p.solution.placed[k].cell].name => bits.push((name, *at, *orient)),
                        _ => ok = false,
                    }
                }
                instances.push(bits);
            }
            p.instances = instances;
            restored.push(p);
        }
        if !ok {
            continue;
        }
        b.ctx.sites = sites;
        for (name, (at, orient)) in places {
            let master = cells_of[name.as_str()].3;
            if let Some(m) = inputs.design.macros.get(master) {
                b.ctx.claim(at, m.width);
            }
            b.kept_places.insert(name, (at, orient));
        }
        for name in &group {
            b.kept_links.insert(name.clone());
        }
        for p in restored {
            kept.insert(p.wiring.id.clone(), p);
        }
    }
    kept
}

impl<'a> Ctx<'a> {
    /// An earlier wire on the current inputs, if its corridor is still open and every one of
    /// its segments still closes.
    fn rebuild(&self, w: &Wiring, wire: &WirePlan) -> Option<Planned> {
        let path: Vec<Point> = wire.path.iter().map(|p| Point::new(p[0], p[1])).collect();
        if path.len() < 2 || path[0] != w.from || *path.last()? != w.to {
            return None;
        }
        let mut cells = Vec::new();
        for p in &path[1..path.len() - 1] {
            let (ix, iy) = self.grid.cell_of(*p)?;
            let cell = self.grid.index(ix, iy);
            if self.grid.center(ix, iy) != *p || self.route.blocked[cell] {
                return None;
            }
            if let Some(&last) = cells.last() {
                corridor::edge_between(&self.route, last, cell)?;
            }
            cells.push(cell);
        }
        if cells.is_empty() {
            return None;
        }
        let corridor = Corridor { bends: corridor::bends(&self.route, &cells), cells };
        let (points, line) = self.line_of(w, &corridor);
        let mut placed = Vec::new();
        for c in &wire.cells {
            let cell = self.cells.repeaters.iter().chain(self.cells.flops.iter()).copied().find(|&i| self.cells.info[i].name == c.master)?;
            if c.point == 0 || c.point + 1 >= line.points() {
                return None;
            }
            placed.push(crate::stage::Placed { point: c.point, cell });
        }
        let problem = self.problem(w, &corridor, &line, u32::MAX);
        let solution = problem.evaluate(&placed)?;
        if solution.segments.iter().any(|s| s.setup.iter().chain(s.hold.iter()).any(|v| *v < 0.0)) {
            return None;
        }
        Some(Planned { wiring: w.clone(), corridor, points, line, solution, instances: Vec::new() })
    }
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::model::Options;

    fn case(name: &str) -> String {
        format!("{}/tests/cases/{}", env!("CARGO_MANIFEST_DIR"), name)
    }

    /// The line case, one credit wire straight from u_a's output into u_b's input with no rows
    /// between them, timed by the tile's views, with `extra` added to the tile's SDC.
    fn line(name: &str, extra: &str) -> (Inputs, Plan) {
        let dir = std::env::temp_dir().join(format!("busplan-budgets-{}-{}", name, std::process::id()));
        std::fs::create_dir_all(&dir).unwrap();
        let tile = dir.join("tile_unit.sdc");
        std::fs::write(&tile, std::fs::read_to_string(case("unit/tile_unit.sdc")).unwrap() + extra).unwrap();
        let options = Options {
            lef: vec![case("unit/tech.lef"), case("unit/cells.lef"), case("unit/blocks.lef")],
            def: case("unit/line.def"),
            lib_slow: vec![case("unit/unit_slow.lib"), case("views/tile_view_slow.lib")],
            lib_fast: vec![case("unit/unit_fast.lib"), case("views/tile_view_fast.lib")],
            sdc: vec![("func".into(), case("unit/top_func.sdc")), ("test".into(), case("unit/top_test.sdc"))],
            partition_sdc: vec![("tile_unit".into(), tile.to_string_lossy().into_owned()), ("root_unit".into(), case("unit/root_unit.sdc"))],
            rc: case("unit/line_rc.tcl"),
            rules: case("unit/unit.rules"),
            bus: case("unit/line.bus"),
            ..Options::default()
        };
        let inputs = crate::load(&options).unwrap();
        let plan = run(&inputs).unwrap();
        std::fs::remove_dir_all(&dir).unwrap();
        (inputs, plan)
    }

    fn budget(plan: &Plan, kind: DelayKind) -> PortBudget {
        plan.budgets.iter().find(|b| b.kind == kind).cloned().expect("a budget of each end")
    }

    fn slack(plan: &Plan, key: &str) -> f64 {
        let link = plan.links.iter().find(|l| l.name == "c").unwrap();
        assert_eq!(link.status, LinkStatus::Closed, "{:?}", link.reason);
        link.slack_ps[key]
    }

    #[test]
    fn budgets_leave_out_the_uncertainty_the_plan_charged() {
        // the top level charges 10 ps setup and 5 ps hold, and the tile SDC none
        let (inputs, plan) = line("frame", "");
        let settings = Settings::default();
        let ctx = Ctx::new(&inputs, &settings).unwrap();
        let [sink, source] = ["u_b/e_credit_i", "u_a/e_credit_o"].map(|p| ctx.port_checks[p]);
        let (input, output) = (budget(&plan, DelayKind::Input), budget(&plan, DelayKind::Output));
        let setup = slack(&plan, "slow_func").min(slack(&plan, "slow_test") - 200.0);
        let hold = slack(&plan, "fast_func").min(slack(&plan, "fast_test"));

        assert!((input.max_ps - (400.0 - sink.late - 10.0 - setup)).abs() <= 0.06, "{:?}", input);
        assert!((input.min_ps[1] - (sink.early[1] + 5.0 + hold)).abs() <= 0.06, "{:?}", input);
        assert!((output.min_ps[1] - (hold + 5.0 - source.early[1])).abs() <= 0.06, "{:?}", output);

        // the load's share of the arc is the partition's own, so the output gets more than the
        // plain remainder of the period, by at most the data part of the segment
        let data = plan.links[0].segments[0].model_ps["late"];
        let plain = 400.0 - source.late - 10.0 - setup;
        assert!(output.max_ps < plain - 0.1 && output.max_ps >= plain - 1.05 * data - 0.06, "{} against {} and {}", output.max_ps, plain, data);

        // the slow corner's cells are slower and its latency larger: the earliest arrival moves
        // with its hold requirement, which the slow view raises
        assert_ne!(input.min_ps[0], input.min_ps[1]);
        assert_ne!(output.min_ps[0], output.min_ps[1]);
    }

    #[test]
    fn view_figures_take_the_partition_sdc_derates() {
        // the test views: clock-to-output 100 ps at slow and 60 ps at fast with no load, setup
        // -80 ps and hold 5 ps, no clock tree path
        let (inputs, _) = line("derates", "set_timing_derate -early 0.90\nset_timing_derate -late 1.10\n");
        let settings = Settings::default();
        let ctx = Ctx::new(&inputs, &settings).unwrap();
        let (source, sink) = (ctx.port_checks["u_a/e_credit_o"], ctx.port_checks["u_b/e_credit_i"]);
        assert!((source.late - 110.0).abs() < 1e-9 && (source.early[1] - 54.0).abs() < 1e-9, "{:?}", source);
        let bounds = CellTiming::check_time_bounds(inputs.library(Corner::Fast), &|name| name.ends_with("_unit"));
        assert!((sink.early[1] - delay::derated_hold(5.0, 0.0, bounds[1], 0.90, 1.10)).abs() < 1e-9, "{:?}", sink);
        assert!(sink.early[1] > 0.90 * 5.0 && sink.late <= 1.10 * -80.0 + 0.1 * 80.0, "{:?}", sink);
    }

    #[test]
    fn a_partition_uncertainty_above_the_top_levels_is_charged_at_both_ends() {
        let (_, base) = line("base", "");
        let (_, wider) = line("wider", "set_clock_uncertainty -setup 13 [get_clocks clk]\nset_clock_uncertainty -hold 7 [get_clocks clk]\n");
        // a wire straight from one tile into another charges each tile's excess
        for (key, moved) in [("slow_func", 6.0), ("slow_test", 6.0), ("fast_func", 4.0), ("fast_test", 4.0)] {
            assert!((slack(&base, key) - slack(&wider, key) - moved).abs() <= 0.11, "{} {} against {}", key, slack(&wider, key), slack(&base, key));
        }
        // what the plan delivers does not depend on what it charged
        for kind in [DelayKind::Input, DelayKind::Output] {
            let (a, b) = (budget(&base, kind), budget(&wider, kind));
            assert!((a.max_ps - b.max_ps).abs() <= 0.11 && (a.min_ps[0] - b.min_ps[0]).abs() <= 0.11 && (a.min_ps[1] - b.min_ps[1]).abs() <= 0.11, "{:?} against {:?}", b, a);
        }

        // at or below the top level's, the partition's uncertainty changes nothing
        let (_, lower) = line("lower", "set_clock_uncertainty -setup 10 [get_clocks clk]\nset_clock_uncertainty -hold 2 [get_clocks clk]\n");
        assert_eq!(slack(&lower, "fast_func"), slack(&base, "fast_func"));
        assert_eq!(slack(&lower, "slow_func"), slack(&base, "slow_func"));
    }
}
