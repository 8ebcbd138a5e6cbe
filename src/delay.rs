use crate::model::{ArcKind, CellClass, Error, LibCell, Library, Result, Table};

/// Pessimism added to the Elmore and NLDM model so that it is never more optimistic than
/// OpenSTA's dmp_ceff_elmore calculator on the same segment.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Pessimism {
    /// slew at the far end of a wire = ramp * driver slew + elmore_slew * Elmore delay
    pub ramp: f64,
    pub elmore_slew: f64,
    /// factor on every late wire and cell delay
    pub late: f64,
    /// share of the wire capacitance an early driver of the share model is taken to see
    pub early_wire_share: f64,
    /// share of the Elmore delay taken as the early wire delay; a single pole driven by any
    /// ramp delays its 50% point by at least ln 2 of its time constant, as OpenSTA's load
    /// delay does on the same Elmore value
    pub early_elmore: f64,
    /// factor on every early cell delay of the share model, which takes the smallest input
    /// slew even where NLDM delay falls as the slew grows (a large inverter into a small load)
    pub early: f64,
    /// late stage at an effective capacitance through one pole, or at the total load with the
    /// whole Elmore delay
    pub ceff: bool,
    /// early stage at a lower bound of the effective capacitance with the load slew through one
    /// pole, or at the pin load and a share of the wire with the driver's slew
    pub early_ceff: bool,
}

impl Default for Pessimism {
    // The 10-90 slew of a ramp of slew s through one pole of time constant tau is at most
    // s + ln(9) tau, the sum of the two alone, so these factors bound the load slew that
    // OpenSTA finds on the same Elmore delay. Driver delay is taken at the total load, never
    // at the smaller effective capacitance.
    fn default() -> Pessimism {
        Pessimism {
            ramp: 1.0,
            elmore_slew: 9f64.ln(),
            late: 1.0,
            early_wire_share: 1.0 / 6.0,
            early_elmore: std::f64::consts::LN_2,
            early: 0.9,
            ceff: true,
            early_ceff: false,
        }
    }
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Role {
    Buffer,
    Inverter,
    Flop,
    Or,
    /// a partition output port, timed by its abstract's clock-to-output arcs
    Port,
}

#[derive(Clone, Debug)]
pub struct Arc {
    pub rise: Table,
    pub fall: Table,
    pub rise_slew: Table,
    pub fall_slew: Table,
    /// whether rise, fall, rise_slew and fall_slew each rise or stay level as the input slew
    /// grows, at every load
    pub slew_monotone: [bool; 4],
}

impl Arc {
    pub fn new(rise: Table, fall: Table, rise_slew: Table, fall_slew: Table) -> Arc {
        let monotone = |t: &Table| t.values.windows(2).all(|rows| rows[0].iter().zip(&rows[1]).all(|(a, b)| b >= a));
        let slew_monotone = [monotone(&rise), monotone(&fall), monotone(&rise_slew), monotone(&fall_slew)];
        Arc { rise, fall, rise_slew, fall_slew, slew_monotone }
    }

    fn late(&self, slew: f64, load: f64) -> (f64, f64) {
        let delay = self.rise.lookup(slew, load).max(self.fall.lookup(slew, load));
        (delay, self.late_slew(slew, load))
    }

    fn late_slew(&self, slew: f64, load: f64) -> f64 {
        self.rise_slew.lookup(slew, load).max(self.fall_slew.lookup(slew, load))
    }

    fn early(&self, slew: f64, load: f64) -> (f64, f64) {
        let delay = self.rise.lookup(slew, load).min(self.fall.lookup(slew, load));
        let out = self.rise_slew.lookup(slew, load).min(self.fall_slew.lookup(slew, load));
        (delay.max(0.0), out.max(0.0))
    }

    /// The least of `early` over input slews from `slew` up to `high`.
    fn early_over(&self, slew: f64, high: f64, load: f64) -> (f64, f64) {
        let least = |table: &Table, monotone: bool| if monotone || slew >= high { table.lookup(slew, load) } else { least_over(table, slew, high, load) };
        let [rise, fall, rise_slew, fall_slew] = self.slew_monotone;
        let delay = least(&self.rise, rise).min(least(&self.fall, fall));
        let out = least(&self.rise_slew, rise_slew).min(least(&self.fall_slew, fall_slew));
        (delay.max(0.0), out.max(0.0))
    }
}

/// Least value of a table at `y` over x from `low` to `high`, which lies at a bend (a table
/// index) or at an end, because lookup is linear in x between bends.
fn least_over(table: &Table, low: f64, high: f64, y: f64) -> f64 {
    let ends = table.lookup(low, y).min(table.lookup(high, y));
    table.x.iter().filter(|&&x| x > low && x < high).map(|&x| table.lookup(x, y)).fold(ends, f64::min)
}

/// Timing view of one cell at one corner.
#[derive(Clone, Debug)]
pub struct CellTiming {
    pub name: String,
    pub role: Role,
    pub inverting: bool,
    pub area: f64,
    /// largest input capacitance over the data inputs
    pub input_cap: f64,
    /// smallest one, which the early (hold) model takes
    pub input_cap_min: f64,
    /// smallest one with the capacitance ranges, which the ceff early model takes
    pub input_cap_least: f64,
    /// one arc per data input, or clock to output for a flop
    pub arcs: Vec<Arc>,
    pub setup: Vec<Table>,
    pub hold: Vec<Table>,
    /// smallest max_transition over the pins, library default included; infinite if none
    pub max_transition: f64,
    /// max_capacitance of the output, infinite if none
    pub max_capacitance: f64,
}

impl CellTiming {
    pub fn from_lib(cell: &LibCell) -> Result<CellTiming> {
        let missing = |what: &str| Error::input(format!("cell {}: no {}", cell.name, what));
        let arc_of = |out: &str, from: &str, kind: ArcKind| -> Result<Arc> {
            let pin = cell.pin(out).ok_or_else(|| missing(out))?;
            let arc = pin.arc(from, kind).ok_or_else(|| missing(&format!("arc {} to {}", from, out)))?;
            let table = |t: &Option<Table>, what: &str| t.clone().ok_or_else(|| missing(what));
            Ok(Arc::new(
                table(&arc.cell_rise, "cell_rise")?,
                table(&arc.cell_fall, "cell_fall")?,
                table(&arc.rise_transition, "rise_transition")?,
                table(&arc.fall_transition, "fall_transition")?,
            ))
        };
        let cap = |pin: &str| cell.pin(pin).map(|p| p.capacitance).ok_or_else(|| missing(pin));
        let inputs: Vec<&str> = match &cell.class {
            CellClass::Buffer { input, .. } | CellClass::Inverter { input, .. } => vec![input.as_str()],
            CellClass::Or { inputs, .. } => inputs.iter().map(|i| i.as_str()).collect(),
            CellClass::Flop { data, .. } => vec![data.as_str()],
            CellClass::Other => vec![],
        };
        let input_cap_min = inputs.iter().filter_map(|p| cell.pin(p)).map(|p| p.min_capacitance).fold(f64::INFINITY, f64::min);
        let input_cap_min = if input_cap_min.is_finite() { input_cap_min } else { 0.0 };
        let input_cap_least = inputs.iter().filter_map(|p| cell.pin(p)).map(|p| p.least_capacitance).fold(f64::INFINITY, f64::min);
        let input_cap_least = if input_cap_least.is_finite() { input_cap_least } else { 0.0 };
        let max_transition = cell.pins.iter().filter_map(|p| p.max_transition).fold(f64::INFINITY, f64::min);
        let max_capacitance = cell
            .pins
            .iter()
            .filter(|p| p.direction == crate::model::PinDirection::Output)
            .filter_map(|p| p.max_capacitance)
            .fold(f64::INFINITY, f64::min);

        let (role, arcs, input_cap, setup, hold) = match &cell.class {
            CellClass::Buffer { input, output } => (Role::Buffer, vec![arc_of(output, input, ArcKind::Combinational)?], cap(input)?, vec![], vec![]),
            CellClass::Inverter { input, output } => (Role::Inverter, vec![arc_of(output, input, ArcKind::Combinational)?], cap(input)?, vec![], vec![]),
            CellClass::Or { inputs, output } => {
                let mut arcs = Vec::new();
                let mut input_cap: f64 = 0.0;
                for input in inputs {
                    arcs.push(arc_of(output, input, ArcKind::Combinational)?);
                    input_cap = input_cap.max(cap(input)?);
                }
                (Role::Or, arcs, input_cap, vec![], vec![])
            }
            CellClass::Flop { clock, data, output, .. } => {
                let data_pin = cell.pin(data).ok_or_else(|| missing(data))?;
                let constraint = |kind: ArcKind| -> Result<Vec<Table>> {
                    let arc = data_pin.arc(clock, kind).ok_or_else(|| missing("setup or hold arc"))?;
                    Ok(arc.rise_constraint.iter().chain(arc.fall_constraint.iter()).cloned().collect())
                };
                let setup = constraint(ArcKind::SetupRising)?;
                let hold = constraint(ArcKind::HoldRising)?;
                if setup.is_empty() || hold.is_empty() {
                    return Err(missing("setup or hold table"));
                }
                (Role::Flop, vec![arc_of(output, clock, ArcKind::RisingEdge)?], cap(data)?, setup, hold)
            }
            CellClass::Other => return Err(Error::input(format!("cell {} is not a buffer, inverter, OR or flop", cell.name))),
        };
        Ok(CellTiming {
            name: cell.name.clone(),
            role,
            inverting: cell.class.inverts(),
            area: cell.area,
            input_cap,
            arcs,
            setup,
            hold,
            max_transition,
            max_capacitance,
            input_cap_min,
            input_cap_least,
        })
    }

    /// Timing view of a partition output port from the partition's Liberty abstract: its
    /// rising-edge arcs from the clock pin, its max_transition and max_capacitance.
    pub fn port(cell: &LibCell, port: &str) -> Result<CellTiming> {
        CellTiming::port_bits(cell, port, &[port.to_string()])
    }

    /// The same over every bit pin of a bus port, so that the worst bit sets the late delay
    /// and the fastest bit the early one.
    pub fn port_bits(cell: &LibCell, port: &str, pins: &[String]) -> Result<CellTiming> {
        let name = format!("{}/{}", cell.name, port);
        let missing = |what: &str| Error::input(format!("partition view {}: no {}", name, what));
        let mut arcs = Vec::new();
        let (mut max_transition, mut max_capacitance) = (f64::INFINITY, f64::INFINITY);
        for bit in pins {
            let pin = cell.pin(bit).ok_or_else(|| missing(&format!("pin {}", bit)))?;
            let before = arcs.len();
            for arc in pin.arcs.iter().filter(|a| a.kind == ArcKind::RisingEdge) {
                let table = |t: &Option<Table>, what: &str| t.clone().ok_or_else(|| missing(what));
                arcs.push(Arc::new(
                    table(&arc.cell_rise, "cell_rise")?,
                    table(&arc.cell_fall, "cell_fall")?,
                    table(&arc.rise_transition, "rise_transition")?,
                    table(&arc.fall_transition, "fall_transition")?,
                ));
            }
            // a bit that no register drives inside the partition has no arc and no timing
            if arcs.len() == before {
                continue;
            }
            max_transition = max_transition.min(pin.max_transition.unwrap_or(f64::INFINITY));
            max_capacitance = max_capacitance.min(pin.max_capacitance.unwrap_or(f64::INFINITY));
        }
        if arcs.is_empty() {
            return Err(missing("rising_edge arc from its clock"));
        }
        Ok(CellTiming {
            name,
            role: Role::Port,
            inverting: false,
            area: 0.0,
            input_cap: 0.0,
            input_cap_min: 0.0,
            input_cap_least: 0.0,
            arcs,
            setup: vec![],
            hold: vec![],
            max_transition,
            max_capacitance,
        })
    }

    /// Worst setup_rising or hold_rising requirement of a partition input over its bit pins,
    /// rise and fall, and every entry of each table.
    pub fn port_constraint(cell: &LibCell, port: &str, pins: &[String], kind: ArcKind) -> Result<f64> {
        let what = if kind == ArcKind::SetupRising { "setup_rising" } else { "hold_rising" };
        let mut worst = f64::NEG_INFINITY;
        for bit in pins {
            let pin = cell.pin(bit).ok_or_else(|| Error::input(format!("partition view {}/{}: no pin {}", cell.name, port, bit)))?;
            let values: Vec<f64> = pin
                .arcs
                .iter()
                .filter(|a| a.kind == kind)
                .flat_map(|a| a.rise_constraint.iter().chain(a.fall_constraint.iter()))
                .flat_map(|t| t.values.iter().flatten().copied())
                .collect();
            // a bit that reaches no register inside the partition has no constraint
            worst = values.into_iter().fold(worst, f64::max);
        }
        if !worst.is_finite() {
            return Err(Error::input(format!("partition view {}/{}: no {} constraint on any bit", cell.name, port, what)));
        }
        Ok(worst)
    }

    /// Largest clock insertion delay of a timing model, the rise of its `max_clock_tree_path`
    /// arcs, or 0 when it has none.
    pub fn view_insertion(cell: &LibCell) -> f64 {
        cell.pins
            .iter()
            .flat_map(|p| p.arcs.iter())
            .filter(|a| a.kind == ArcKind::MaxClockTreePath)
            .flat_map(|a| a.cell_rise.iter())
            .flat_map(|t| t.values.iter().flatten().copied())
            .fold(0.0, f64::max)
    }

    /// Smallest setup and largest hold time over every entry of every setup_rising and
    /// hold_rising table in the library, leaving out the cells named in `skip`.
    pub fn check_time_bounds(library: &Library, skip: &dyn Fn(&str) -> bool) -> [f64; 2] {
        let mut bounds = [f64::INFINITY, f64::NEG_INFINITY];
        for cell in library.cells.values().filter(|c| !skip(&c.name)) {
            for arc in cell.pins.iter().flat_map(|p| p.arcs.iter()) {
                let values = arc.rise_constraint.iter().chain(arc.fall_constraint.iter()).flat_map(|t| t.values.iter().flatten().copied());
                match arc.kind {
                    ArcKind::SetupRising => bounds[0] = values.fold(bounds[0], f64::min),
                    ArcKind::HoldRising => bounds[1] = values.fold(bounds[1], f64::max),
                    _ => {}
                }
            }
        }
        bounds
    }

    /// Worst delay and output slew over every arc and edge.
    pub fn late(&self, slew: f64, load: f64) -> (f64, f64) {
        self.arcs.iter().map(|a| a.late(slew, load)).fold((0.0, 0.0), |(d, s), (d1, s1)| (d.max(d1), s.max(s1)))
    }

    /// Worst output slew over every arc and edge.
    pub fn late_slew(&self, slew: f64, load: f64) -> f64 {
        self.arcs.iter().map(|a| a.late_slew(slew, load)).fold(0.0, f64::max)
    }

    /// Smallest delay and output slew over every arc and edge.
    pub fn early(&self, slew: f64, load: f64) -> (f64, f64) {
        self.arcs
            .iter()
            .map(|a| a.early(slew, load))
            .fold((f64::INFINITY, f64::INFINITY), |(d, s), (d1, s1)| (d.min(d1), s.min(s1)))
    }

    /// Smallest delay and output slew over every arc and edge for any input slew from `slew`
    /// up to the max_transition (or the tables' last slew where there is none).
    pub fn early_over(&self, slew: f64, load: f64) -> (f64, f64) {
        self.arcs
            .iter()
            .map(|a| a.early_over(slew, self.slew_ceiling(a), load))
            .fold((f64::INFINITY, f64::INFINITY), |(d, s), (d1, s1)| (d.min(d1), s.min(s1)))
    }

    fn slew_ceiling(&self, arc: &Arc) -> f64 {
        if self.max_transition.is_finite() {
            return self.max_transition;
        }
        [&arc.rise, &arc.fall, &arc.rise_slew, &arc.fall_slew].iter().filter_map(|t| t.x.last().copied()).fold(0.0, f64::max)
    }

    /// Input slews at which the delay tables bend, within [0, high], with both ends. Table
    /// lookup is linear in slew between them, so a delay's least and largest value over the
    /// range lie at these points.
    pub fn slew_points(&self, high: f64) -> Vec<f64> {
        let mut points = vec![0.0, high];
        for arc in &self.arcs {
            for table in [&arc.rise, &arc.fall, &arc.rise_slew, &arc.fall_slew] {
                points.extend(table.x.iter().copied().filter(|&x| x > 0.0 && x < high));
            }
        }
        points.sort_by(|a, b| a.partial_cmp(b).unwrap());
        points.dedup();
        points
    }

    /// Smallest value of any setup or hold table, for a bound over every slew.
    pub fn least_constraint(tables: &[Table]) -> f64 {
        tables.iter().flat_map(|t| t.values.iter().flatten().copied()).fold(f64::INFINITY, f64::min)
    }

    pub fn setup_time(&self, data_slew: f64, clock_slew: f64) -> f64 {
        self.setup.iter().map(|t| t.lookup(data_slew, clock_slew)).fold(f64::NEG_INFINITY, f64::max)
    }

    pub fn hold_time(&self, data_slew: f64, clock_slew: f64) -> f64 {
        self.hold.iter().map(|t| t.lookup(data_slew, clock_slew)).fold(f64::NEG_INFINITY, f64::max)
    }

    /// The largest hold time for any data slew from `data_slew` up to the max_transition, at a
    /// bend of the tables or at an end.
    pub fn hold_time_over(&self, data_slew: f64, clock_slew: f64) -> f64 {
        let high = if self.max_transition.is_finite() { self.max_transition } else { self.hold.iter().filter_map(|t| t.x.last().copied()).fold(data_slew, f64::max) };
        let bends: Vec<f64> = self.hold.iter().flat_map(|t| t.x.iter().copied()).filter(|&x| x > data_slew && x < high).collect();
        std::iter::once(data_slew).chain(bends).chain(std::iter::once(high.max(data_slew))).map(|x| self.hold_time(x, clock_slew)).fold(f64::NEG_INFINITY, f64::max)
    }
}

/// Wire of one corridor run, per um.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Wire {
    pub r: f64,
    pub c: f64,
    /// coupling share of `c`, which the late model puts at the far end of a span
    pub k: f64,
}

impl Wire {
    /// Distributed Elmore delay of a uniform wire of `length` um into `load` fF.
    pub fn elmore(&self, length: f64, load: f64) -> f64 {
        let r = self.r * length;
        let c = self.c * length;
        r * (c / 2.0 + load)
    }

    /// Late Elmore delay of the same span, R C (1 + k) / 2 + R load.
    pub fn late_elmore(&self, length: f64, load: f64) -> f64 {
        let r = self.r * length;
        let c = self.c * length;
        r * (c * (1.0 + self.k) / 2.0 + load)
    }

    pub fn uncoupled(r: f64, c: f64) -> Wire {
        Wire { r, c, k: 0.0 }
    }
}

/// Cells and settings of one corner.
#[derive(Clone, Debug)]
pub struct CornerModel {
    pub name: String,
    pub cells: Vec<CellTiming>,
    pub clock_slew: f64,
    pub pessimism: Pessimism,
}

/// One driver, its wire and its load: late values for setup.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct StageLate {
    pub cell_delay: f64,
    pub wire_delay: f64,
    pub driver_slew: f64,
    pub load_slew: f64,
}

impl StageLate {
    pub fn delay(&self) -> f64 {
        self.cell_delay + self.wire_delay
    }
}

impl CornerModel {
    pub fn build(name: &str, library: &Library, names: &[&str], clock_slew: f64, pessimism: Pessimism) -> Result<CornerModel> {
        let mut cells = Vec::new();
        for n in names {
            let cell = library.cell(n).ok_or_else(|| Error::input(format!("corner {}: no cell {}", name, n)))?;
            let mut timing = CellTiming::from_lib(cell)?;
            if pessimism.early_ceff {
                timing.input_cap_min = timing.input_cap_least;
            }
            cells.push(timing);
        }
        Ok(CornerModel { name: name.to_string(), cells, clock_slew, pessimism })
    }

    pub fn cell(&self, name: &str) -> Option<usize> {
        self.cells.iter().position(|c| c.name == name)
    }

    /// Late stage from the driver's input slew, through `wire_c` fF and `wire_r` kOhm of wire
    /// with Elmore delay `elmore` (ps, load included), into `load` fF.
    pub fn stage_late(&self, driver: usize, input_slew: f64, wire_c: f64, wire_r: f64, elmore: f64, load: f64) -> StageLate {
        let p = self.pessimism;
        let cell = &self.cells[driver];
        if !p.ceff {
            let (cell_delay, driver_slew) = cell.late(input_slew, wire_c + load);
            return StageLate {
                cell_delay: cell_delay * p.late,
                wire_delay: elmore * p.late,
                driver_slew,
                load_slew: p.ramp * driver_slew + p.elmore_slew * elmore,
            };
        }
        let total = wire_c + load;
        let total_slew = cell.late_slew(input_slew, total);
        let (near, r_pi, far) = pi_model(wire_r, wire_c, elmore, load);
        let ceff = effective_capacitance(near, r_pi, far, total_slew / RAMP_SHARE).min(total);
        let (cell_delay, driver_slew) = cell.late(input_slew, ceff);
        let (wire_delay, load_slew) = ramp_through_pole(total_slew, DISTRIBUTED_POLE * elmore);
        let wire_delay = wire_delay.min(elmore);
        let load_slew = load_slew.min(p.ramp * total_slew + p.elmore_slew * elmore);
        StageLate { cell_delay: cell_delay * p.late, wire_delay: wire_delay * p.late, driver_slew, load_slew }
    }

    /// Lower bound of a stage for hold from the driver's input slew, through `wire_c` fF and
    /// `wire_r` kOhm of wire with distributed Elmore delay `elmore` (ps, load included), into
    /// `load` fF, and a lower bound of the slew that it leaves at the load.
    pub fn stage_early(&self, driver: usize, input_slew: f64, wire_c: f64, wire_r: f64, elmore: f64, load: f64) -> (f64, f64) {
        let p = self.pessimism;
        let cell = &self.cells[driver];
        if !p.early_ceff {
            let (delay, slew) = cell.early(input_slew, load + p.early_wire_share * wire_c);
            return (delay * p.early + p.early_elmore * elmore, slew);
        }

        // the charge that the driver's shortest ramp, at the near capacitance, delivers by its
        // 50% point
        let (near, r_pi, far) = pi_model(wire_r, wire_c, elmore, load);
        let near_slew = cell.early_over(input_slew, near).1;
        let ceff = effective_capacitance(near, r_pi, far, near_slew / RAMP_SHARE / 2.0).min(near + far);
        let (delay, driver_slew) = cell.early_over(input_slew, ceff);
        (delay + p.early_elmore * elmore, driver_slew.max(p.elmore_slew * elmore))
    }

    /// Hold time of `flop` for data arriving at a slew of at least `data_slew`.
    pub fn hold_bound(&self, flop: usize, data_slew: f64) -> f64 {
        let cell = &self.cells[flop];
        if self.pessimism.early_ceff {
            cell.hold_time_over(data_slew, self.clock_slew)
        } else {
            cell.hold_time(data_slew, self.clock_slew)
        }
    }

    /// Late delay of a straight buffered wire of `length` um from a flop through `count` evenly
    /// spaced `repeater` cells into a flop, and the slew at the capture pin.
    pub fn chain_late(&self, flop: usize, repeater: usize, count: usize, wire: Wire, length: f64) -> (f64, f64) {
        let span = length / (count + 1) as f64;
        let mut arrival = 0.0;
        let mut slew = self.clock_slew;
        let mut driver = flop;
        for k in 0..=count {
            let load = if k == count { self.cells[flop].input_cap } else { self.cells[repeater].input_cap };
            let stage = self.stage_late(driver, slew, wire.c * span, wire.r * span, wire.late_elmore(span, load), load);
            arrival += stage.delay();
            slew = stage.load_slew;
            driver = repeater;
        }
        (arrival, slew)
    }
}

/// 10-90% slew over the length of a linear ramp
pub const RAMP_SHARE: f64 = 0.8;

/// Time constant over Elmore delay of the pole that a wire is timed through. A uniform RC line
/// driven by a step reaches 50% at 0.3786 RC, later than a single pole of its Elmore delay RC/2.
pub const DISTRIBUTED_POLE: f64 = 0.3786 * 2.0 / std::f64::consts::LN_2;

/// Pi model (near C, R, far C) of a line of `r` kOhm and `c` fF into `load` fF whose Elmore
/// delay is `elmore`: the share of `c` that the delay puts at the far end is lumped there and the
/// rest is distributed.
pub fn pi_model(r: f64, c: f64, elmore: f64, load: f64) -> (f64, f64, f64) {
    let total = c + load;
    if r <= 0.0 || total <= 0.0 {
        return (total, 0.0, 0.0);
    }
    let share = if c > 0.0 { (2.0 * (elmore / r - load) / c - 1.0).clamp(0.0, 1.0) } else { 0.0 };
    let far = share * c + load;
    let spread = c - share * c;
    let y2 = -r * (spread * spread / 3.0 + spread * far + far * far);
    let y3 = r * r * (2.0 * spread.powi(3) / 15.0 + 2.0 * spread * spread * far / 3.0 + 4.0 * spread * far * far / 3.0 + far.powi(3));
    if y3 <= 0.0 || y2 >= 0.0 {
        return (total, 0.0, 0.0);
    }
    let c2 = y2 * y2 / y3;
    let r_pi = -y3 * y3 / (y2 * y2 * y2);
    ((total - c2).max(0.0), r_pi, c2)
}

/// Capacitance that a ramp of `length` ps charges through the pi model by its end, as a share
/// of the far capacitance added to the near one.
pub fn effective_capacitance(near: f64, r_pi: f64, far: f64, length: f64) -> f64 {
    let tau = r_pi * far;
    if far <= 0.0 || tau <= 0.0 {
        return near + far;
    }
    if length <= 0.0 {
        return near;
    }
    let x = length / tau;
    near + far * (1.0 - (-(-x).exp_m1()) / x)
}

/// Delay of the 50% point and 10-90% slew of a ramp of slew `slew` through one pole of time
/// constant `tau`.
pub fn ramp_through_pole(slew: f64, tau: f64) -> (f64, f64) {
    if tau <= 0.0 {
        return (0.0, slew.max(0.0));
    }
    let length = (slew / RAMP_SHARE).max(0.0);

    // after the ramp the far end is 1 - charged exp(-(t - length) / tau), written so that a ramp
    // far longer than the pole does not overflow
    let charged = if length > 0.0 { -(-length / tau).exp_m1() * tau / length } else { 1.0 };
    let at = |p: f64| pole_crossing(length, tau, charged, p);
    (at(0.5) - length / 2.0, at(0.9) - at(0.1))
}

/// Time at which a ramp of `length` through a pole of `tau` reaches the fraction `p`.
fn pole_crossing(length: f64, tau: f64, charged: f64, p: f64) -> f64 {
    if charged >= 1.0 - p {
        return length + tau * (charged / (1.0 - p)).ln();
    }

    // during the ramp: t - tau (1 - exp(-t / tau)) = p length, convex in t, so Newton's method
    // from an upper bound falls onto the root
    let target = p * length;
    let mut t = (target + tau).min(length);
    for _ in 0..60 {
        let decay = (-t / tau).exp_m1();
        let f = t + tau * decay - target;
        let slope = -decay;
        if slope <= 0.0 {
            break;
        }
        let step = f / slope;
        t -= step;
        if step.abs() < 1e-9 * (1.0 + t.abs()) {
            break;
        }
    }
    t
}

/// Setup requirement of a partition view's input with the partition's derates, which
/// write_timing_model leaves out. Each path of the view has t_setup = d + s - I for its data
/// delay d, library setup time s and clock insertion I, and the derated requirement
/// late d + s - early I is never above this bound for I up to `insertion` and s at least
/// `setup_floor`.
pub fn derated_setup(setup: f64, insertion: f64, setup_floor: f64, early: f64, late: f64) -> f64 {
    late * setup + (late - early) * insertion + (late - 1.0) * (-setup_floor).max(0.0)
}

/// Hold requirement of a partition view's input with the partition's derates: t_hold = I + h - d
/// becomes late I + h - early d, never above this bound for I up to `insertion` and h at most
/// `hold_ceiling`.
pub fn derated_hold(hold: f64, insertion: f64, hold_ceiling: f64, early: f64, late: f64) -> f64 {
    early * hold + (late - early) * insertion + (1.0 - early) * hold_ceiling.max(0.0)
}

/// Late delay of a clock trunk of `length` um and the buffer it uses: the best evenly spaced
/// chain of one of `buffers` on `wire`, each buffer taken at its pin load plus half of its
/// wire, with no slew above `max_slew`. Unlike the data model this is an estimate of what clock
/// tree synthesis builds, not a bound.
pub fn trunk_late(model: &CornerModel, buffers: &[usize], wire: Wire, length: f64, max_slew: f64) -> Option<(f64, usize)> {
    let mut best: Option<(f64, usize)> = None;
    for &cell in buffers {
        let timing = &model.cells[cell];
        for count in 1..400 {
            let span = length / count as f64;
            let load = timing.input_cap;
            let mut slew = model.clock_slew;
            let mut arrival = 0.0;
            for _ in 0..count {
                let (delay, out) = timing.late(slew, load + wire.c * span / 2.0);
                let elmore = wire.elmore(span, load);
                arrival += delay + elmore;
                slew = out + model.pessimism.elmore_slew * elmore;
            }
            if slew <= max_slew && best.map_or(true, |b| arrival < b.0) {
                best = Some((arrival, cell));
            }
            if span < 1.0 {
                break;
            }
        }
    }
    best
}

/// Reach of one buffered wire: the longest straight flop-to-flop wire whose late delay plus
/// setup time fits in `budget` ps (the period less derate, uncertainty and skew terms), using
/// the best of `repeaters` at the best count, with no slew above `max_slew`.
pub fn reach(model: &CornerModel, flop: usize, repeaters: &[usize], wire: Wire, budget: f64, late_derate: f64, max_slew: f64) -> f64 {
    let fits = |length: f64| -> bool {
        for &r in repeaters {
            for count in 0..64 {
                let (arrival, slew) = model.chain_late(flop, r, count, wire, length);
                if slew > max_slew {
                    continue;
                }
                let setup = model.cells[flop].setup_time(slew, model.clock_slew);
                if late_derate * arrival + setup <= budget {
                    return true;
                }
            }
        }
        false
    };
    if !fits(0.0) {
        return 0.0;
    }
    let (mut low, mut high) = (0.0, 20000.0);
    if fits(high) {
        return high;
    }
    while high - low > 1.0 {
        let mid = 0.5 * (low + high);
        if fits(mid) {
            low = mid;
        } else {
            high = mid;
        }
    }
    low
}

#[cfg(test)]
pub(crate) mod tests {
    use super::*;

    // synthetic cells with linear tables, sized roughly like ASAP7's slow corner
    pub fn table(x: &[f64], y: &[f64], v: &[[f64; 3]]) -> Table {
        Table { x: x.to_vec(), y: y.to_vec(), values: v.iter().map(|r| r.to_vec()).collect() }
    }

    // delay = d0 + k load + 0.3 slew, output slew = 10 + 2 k load + 0.2 slew
    pub fn test_cell(name: &str, role: Role, inverting: bool, d0: f64, k: f64, cap: f64) -> CellTiming {
        let slews = [5.0, 40.0, 320.0];
        let loads = [0.72, 5.76, 46.08];
        let mut delay = [[0.0; 3]; 3];
        let mut out = [[0.0; 3]; 3];
        for (i, s) in slews.iter().enumerate() {
            for (j, l) in loads.iter().enumerate() {
                delay[i][j] = d0 + k * l + 0.3 * s;
                out[i][j] = 10.0 + 2.0 * k * l + 0.2 * s;
            }
        }
        let arc = Arc::new(table(&slews, &loads, &delay), table(&slews, &loads, &delay), table(&slews, &loads, &out), table(&slews, &loads, &out));
        let constraint = table(&slews, &slews, &[[10.0, 8.0, 2.0], [14.0, 12.0, 6.0], [40.0, 38.0, 32.0]]);
        let (setup, hold) = if role == Role::Flop {
            (vec![constraint.clone()], vec![table(&slews, &slews, &[[-5.0, -3.0, 5.0], [-8.0, -5.0, 3.0], [-20.0, -15.0, -5.0]])])
        } else {
            (vec![], vec![])
        };
        CellTiming {
            name: name.into(),
            role,
            inverting,
            area: 0.3,
            input_cap: cap,
            input_cap_min: cap,
            input_cap_least: cap,
            arcs: vec![arc],
            setup,
            hold,
            max_transition: 320.0,
            max_capacitance: f64::INFINITY,
        }
    }

    pub fn test_corner() -> CornerModel {
        CornerModel {
            name: "slow".into(),
            cells: vec![
                test_cell("DFF", Role::Flop, false, 45.0, 1.5, 0.6),
                test_cell("BUF", Role::Buffer, false, 18.0, 1.2, 0.9),
                test_cell("INV", Role::Inverter, true, 8.0, 1.3, 1.4),
            ],
            clock_slew: 20.0,
            pessimism: Pessimism::default(),
        }
    }

    #[test]
    fn derated_view_requirements_bound_every_path() {
        // paths of a view as (data delay, library check time, clock insertion), underated
        let (early, late) = (0.95, 1.05);
        let paths = [(60.0, 12.0, 145.0), (20.0, -8.0, 112.0), (140.0, 30.0, 176.0), (0.0, 0.0, 0.0)];
        let insertion = 176.0;
        let (setup_floor, hold_ceiling) = (-8.0, 30.0);
        let view_setup = paths.iter().map(|(d, s, i)| d + s - i).fold(f64::MIN, f64::max);
        let view_hold = paths.iter().map(|(d, h, i)| i + h - d).fold(f64::MIN, f64::max);
        for (d, k, i) in paths {
            let setup = late * d + k - early * i;
            let hold = late * i + k - early * d;
            assert!(derated_setup(view_setup, insertion, setup_floor, early, late) >= setup - 1e-9);
            assert!(derated_hold(view_hold, insertion, hold_ceiling, early, late) >= hold - 1e-9);
        }

        // exact for one path at the bounds
        let (d, s, i) = (60.0, -8.0, 176.0);
        assert!((derated_setup(d + s - i, i, s, early, late) - (late * d + s - early * i)).abs() < 1e-9);
        let (d, h, i) = (60.0, 30.0, 176.0);
        assert!((derated_hold(i + h - d, i, h, early, late) - (late * i + h - early * d)).abs() < 1e-9);

        // the view alone, with the derate left out, is optimistic by about 5% of I + d
        assert!(view_hold < paths.iter().map(|(d, h, i)| late * i + h - early * d).fold(f64::MIN, f64::max) - 10.0);
    }

    #[test]
    fn lookup_interpolates_and_extrapolates_like_opensta() {
        let t = table(&[10.0, 20.0, 40.0], &[1.0, 2.0, 4.0], &[[1.0, 2.0, 4.0], [2.0, 3.0, 5.0], [4.0, 5.0, 7.0]]);
        assert!((t.lookup(15.0, 1.5) - 2.0).abs() < 1e-9);
        // beyond the last point the last interval's slope carries on
        assert!((t.lookup(40.0, 8.0) - 11.0).abs() < 1e-9);
        assert!((t.lookup(0.0, 1.0) - 0.0).abs() < 1e-9);
    }

    #[test]
    fn asap7_buffer_table_point() {
        // BUFx4_ASAP7_75t_R cell_rise at the slow corner (RVT SS), rows for 10, 20 and 40 ps,
        // columns for 5.76, 11.52 and 23.04 fF
        let slews = [10.0, 20.0, 40.0];
        let loads = [5.76, 11.52, 23.04];
        let t = table(&slews, &loads, &[[41.2353, 51.5408, 70.6716], [44.8562, 55.1494, 74.2905], [52.5005, 62.7893, 81.939]]);
        assert!((t.lookup(20.0, 11.52) - 55.1494).abs() < 1e-9);
        let mid = 0.25 * (44.8562 + 55.1494 + 52.5005 + 62.7893);
        assert!((t.lookup(30.0, 8.64) - mid).abs() < 1e-6);
    }

    #[test]
    fn wire_slew_bound_covers_single_pole_ramp() {
        // ramp of slew s through one pole tau: simulate and compare with the bound
        let p = Pessimism::default();
        for &(s, tau) in &[(10.0, 50.0), (50.0, 50.0), (200.0, 10.0), (30.0, 300.0), (300.0, 1.0), (1.0, 100.0), (100.0, 60.0)] {
            let full: f64 = s / 0.8;
            let dt = 0.01;
            let (mut v, mut t): (f64, f64) = (0.0, 0.0);
            let (mut t10, mut t90, mut t50_out) = (None, None, None);
            let t50_in: f64 = full * 0.5;
            while t < 20.0 * (full + tau) {
                let input = (t / full).min(1.0);
                v += (input - v) * dt / tau;
                t += dt;
                if t10.is_none() && v >= 0.1 {
                    t10 = Some(t);
                }
                if t50_out.is_none() && v >= 0.5 {
                    t50_out = Some(t);
                }
                if t90.is_none() && v >= 0.9 {
                    t90 = Some(t);
                }
            }
            let slew = t90.unwrap() - t10.unwrap();
            assert!(p.ramp * s + p.elmore_slew * tau >= slew, "s {} tau {}", s, tau);
            let shift = t50_out.unwrap() - t50_in;
            assert!(tau >= shift - 0.05, "delay s {} tau {}", s, tau);
        }
    }

    #[test]
    fn port_view_takes_the_clock_to_output_arcs_of_the_abstract() {
        use crate::model::{LibCell, LibPin, PinDirection, Sense, TimingArc};
        let drive = table(&[5.0, 200.0, 400.0], &[1.0, 60.0, 120.0], &[[83.0, 201.0, 319.0], [102.0, 220.0, 338.0], [121.0, 239.0, 357.0]]);
        let slew = table(&[5.0, 200.0, 400.0], &[1.0, 60.0, 120.0], &[[14.0, 368.0, 722.0], [14.0, 368.0, 722.0], [14.0, 368.0, 722.0]]);
        let arc = TimingArc {
            related_pin: "clk".into(),
            kind: ArcKind::RisingEdge,
            sense: Sense::NonUnate,
            cell_rise: Some(drive.clone()),
            cell_fall: Some(drive),
            rise_transition: Some(slew.clone()),
            fall_transition: Some(slew),
            rise_constraint: None,
            fall_constraint: None,
        };
        let pin = |name: &str, direction, arcs: Vec<TimingArc>| LibPin {
            name: name.into(),
            direction,
            capacitance: 0.6,
            min_capacitance: 0.6,
            least_capacitance: 0.6,
            max_capacitance: None,
            max_transition: Some(320.0),
            function: None,
            is_clock: false,
            arcs,
        };
        let cell = LibCell {
            name: "bank".into(),
            area: 900.0,
            pins: vec![pin("cfg_rsp_o", PinDirection::Output, vec![arc]), pin("cfg_req_i", PinDirection::Input, vec![])],
            class: CellClass::Other,
            dont_use: true,
        };
        let port = CellTiming::port(&cell, "cfg_rsp_o").unwrap();
        assert_eq!((port.role, port.name.as_str(), port.max_transition), (Role::Port, "bank/cfg_rsp_o", 320.0));
        let (delay, out) = port.late(5.0, 30.5);
        assert!((delay - 142.0).abs() < 1e-9 && (out - 191.0).abs() < 1e-9, "{} {}", delay, out);
        assert!(CellTiming::port(&cell, "cfg_req_i").is_err());
    }

    #[test]
    fn bus_port_views_take_the_worst_bit_and_skip_bits_without_arcs() {
        use crate::model::{LibCell, LibPin, PinDirection, Sense, TimingArc};
        let constraint = |kind, rise: f64, fall: f64| TimingArc {
            related_pin: "clk".into(),
            kind,
            sense: Sense::NonUnate,
            cell_rise: None,
            cell_fall: None,
            rise_transition: None,
            fall_transition: None,
            rise_constraint: Some(Table::scalar(rise)),
            fall_constraint: Some(Table::scalar(fall)),
        };
        let drive = |d0: f64| {
            let t = table(&[5.0, 200.0, 400.0], &[1.0, 60.0, 120.0], &[[d0, d0 + 100.0, d0 + 200.0], [d0 + 20.0, d0 + 120.0, d0 + 220.0], [d0 + 40.0, d0 + 140.0, d0 + 240.0]]);
            TimingArc {
                related_pin: "clk".into(),
                kind: ArcKind::RisingEdge,
                sense: Sense::NonUnate,
                cell_rise: Some(t.clone()),
                cell_fall: Some(t.clone()),
                rise_transition: Some(t.clone()),
                fall_transition: Some(t),
                rise_constraint: None,
                fall_constraint: None,
            }
        };
        let pin = |name: &str, direction, arcs: Vec<TimingArc>| LibPin {
            name: name.into(),
            direction,
            capacitance: 1.0,
            min_capacitance: 1.0,
            least_capacitance: 1.0,
            max_capacitance: None,
            max_transition: Some(320.0),
            function: None,
            is_clock: false,
            arcs,
        };
        let cell = LibCell {
            name: "tile".into(),
            area: 900.0,
            pins: vec![
                pin("w_i[0]", PinDirection::Input, vec![constraint(ArcKind::SetupRising, -80.0, -66.0), constraint(ArcKind::HoldRising, 86.0, 98.0)]),
                pin("w_i[1]", PinDirection::Input, vec![constraint(ArcKind::SetupRising, -101.0, -90.0), constraint(ArcKind::HoldRising, 80.0, 91.0)]),
                pin("w_i[2]", PinDirection::Input, vec![]),
                pin("e_o[0]", PinDirection::Output, vec![drive(350.0)]),
                pin("e_o[1]", PinDirection::Output, vec![drive(380.0)]),
                pin("e_o[2]", PinDirection::Output, vec![]),
            ],
            class: CellClass::Other,
            dont_use: true,
        };
        let bits = |port: &str| (0..3).map(|b| format!("{}[{}]", port, b)).collect::<Vec<_>>();
        assert_eq!(CellTiming::port_constraint(&cell, "w_i", &bits("w_i"), ArcKind::SetupRising).unwrap(), -66.0);
        assert_eq!(CellTiming::port_constraint(&cell, "w_i", &bits("w_i"), ArcKind::HoldRising).unwrap(), 98.0);
        let none = CellTiming::port_constraint(&cell, "e_o", &bits("e_o"), ArcKind::SetupRising).unwrap_err();
        assert!(none.message.contains("no setup_rising constraint on any bit"), "{}", none.message);
        let port = CellTiming::port_bits(&cell, "e_o", &bits("e_o")).unwrap();
        assert_eq!(port.late(5.0, 1.0).0, 380.0);
        assert_eq!(port.early(5.0, 1.0).0, 350.0);
    }

    #[test]
    fn reach_grows_with_budget_and_shrinks_with_resistance() {
        let corner = test_corner();
        let wire = Wire::uncoupled(0.02, 0.24);
        let a = reach(&corner, 0, &[1, 2], wire, 400.0, 1.05, 200.0);
        let b = reach(&corner, 0, &[1, 2], wire, 600.0, 1.05, 200.0);
        let c = reach(&corner, 0, &[1, 2], Wire::uncoupled(0.04, 0.24), 400.0, 1.05, 200.0);
        assert!(a > 100.0 && b > a && c < a, "{} {} {}", a, b, c);
    }
}

#[cfg(test)]
mod stage_model {
    use super::*;

    // far-end waveform of a ramp through one pole, stepped finely
    fn simulated(slew: f64, tau: f64) -> (f64, f64) {
        let length = slew / RAMP_SHARE;
        let dt = 1e-3;
        let (mut t, mut v) = (0.0, 0.0);
        let mut crossings = [f64::NAN; 3];
        while crossings.iter().any(|c| c.is_nan()) {
            let input = if length > 0.0 { (t / length).min(1.0) } else { 1.0 };
            let next = v + dt * (input - v) / tau;
            for (i, p) in [0.1, 0.5, 0.9].iter().enumerate() {
                if crossings[i].is_nan() && next >= *p {
                    crossings[i] = t + dt * (p - v) / (next - v);
                }
            }
            v = next;
            t += dt;
        }
        (crossings[1] - length / 2.0, crossings[2] - crossings[0])
    }

    #[test]
    fn ramp_through_pole_matches_a_stepped_pole() {
        for (slew, tau) in [(0.0, 40.0), (10.0, 40.0), (40.0, 40.0), (200.0, 30.0), (30.0, 5.0)] {
            let (delay, out) = ramp_through_pole(slew, tau);
            let (sim_delay, sim_out) = simulated(slew, tau);
            assert!((delay - sim_delay).abs() < 0.05 && (out - sim_out).abs() < 0.05, "{} {}: {} {} against {} {}", slew, tau, delay, out, sim_delay, sim_out);
            assert!(delay >= std::f64::consts::LN_2 * tau - 1e-9 && delay <= tau + 1e-9);
            assert!(out <= slew + 9f64.ln() * tau + 1e-9);
        }
    }

    #[test]
    fn pi_model_keeps_the_moments_of_a_uniform_line() {
        // O'Brien and Savarino's pi model of an unloaded line: C/6, 12 R / 25, 5 C / 6
        let (near, r_pi, far) = pi_model(2.0, 30.0, 2.0 * 30.0 / 2.0, 0.0);
        assert!((near - 5.0).abs() < 1e-9 && (r_pi - 0.96).abs() < 1e-9 && (far - 25.0).abs() < 1e-9);

        // all of the wire at the far end leaves a lumped RC
        let (near, r_pi, far) = pi_model(2.0, 30.0, 2.0 * 32.0, 2.0);
        assert!(near.abs() < 1e-9 && (r_pi - 2.0).abs() < 1e-9 && (far - 32.0).abs() < 1e-9);
    }

    #[test]
    fn effective_capacitance_lies_between_the_near_and_the_total() {
        let (near, r_pi, far) = pi_model(2.6, 31.0, 2.6 * (31.0 * 0.95 + 0.6), 0.6);
        let mut last = near;
        for length in [1.0, 10.0, 40.0, 200.0, 5000.0] {
            let ceff = effective_capacitance(near, r_pi, far, length);
            assert!(ceff > last && ceff < near + far);
            last = ceff;
        }
        assert!(near + far - last < 0.05 * far);
    }

    #[test]
    fn ceff_stage_is_never_slower_than_the_bound() {
        let mut corner = tests::test_corner();
        for (c, r, load) in [(0.0, 0.0, 1.0), (5.0, 0.1, 0.9), (30.0, 2.5, 0.9), (60.0, 6.0, 0.6)] {
            let elmore = r * (c * 0.9 + load);
            corner.pessimism.ceff = true;
            let ceff = corner.stage_late(1, 40.0, c, r, elmore, load);
            corner.pessimism.ceff = false;
            let bound = corner.stage_late(1, 40.0, c, r, elmore, load);
            assert!(ceff.cell_delay <= bound.cell_delay + 1e-9 && ceff.wire_delay <= bound.wire_delay + 1e-9 && ceff.load_slew <= bound.load_slew + 1e-9, "{:?} {:?}", ceff, bound);
        }
    }

    // delay falls from 30 ps at 5 ps of input slew to 20 ps at 320 ps, at every load
    fn falling_arc() -> Arc {
        let slews = [5.0, 40.0, 320.0];
        let loads = [0.72, 5.76, 46.08];
        let delay = tests::table(&slews, &loads, &[[30.0, 32.0, 40.0], [26.0, 28.0, 36.0], [20.0, 22.0, 30.0]]);
        let out = tests::table(&slews, &loads, &[[10.0, 12.0, 20.0], [12.0, 14.0, 22.0], [16.0, 18.0, 26.0]]);
        Arc::new(delay.clone(), delay, out.clone(), out)
    }

    #[test]
    fn early_lookup_takes_the_least_over_the_slews_where_a_table_falls() {
        let mut cell = tests::test_cell("INV", Role::Inverter, true, 8.0, 1.3, 1.4);
        assert_eq!(cell.arcs[0].slew_monotone, [true; 4]);
        assert_eq!(cell.early_over(40.0, 5.76), cell.early(40.0, 5.76));

        cell.arcs[0] = falling_arc();
        assert_eq!(cell.arcs[0].slew_monotone, [false, false, true, true]);
        assert_eq!(cell.early(40.0, 5.76).0, 28.0);
        let (delay, slew) = cell.early_over(40.0, 5.76);
        assert!((delay - 22.0).abs() < 1e-9 && (slew - 14.0).abs() < 1e-9, "{} {}", delay, slew);

        // up to the max_transition only
        cell.max_transition = 100.0;
        let delay = cell.early_over(40.0, 5.76).0;
        assert!((delay - (28.0 - 6.0 * 60.0 / 280.0)).abs() < 1e-9, "{}", delay);
    }

    #[test]
    fn ceff_early_stage_sees_between_the_near_and_the_total_load() {
        let mut corner = tests::test_corner();
        corner.pessimism.early_ceff = true;
        let cell = &corner.cells[1];

        // no wire: the pin load, no wire delay and the driver's slew
        assert_eq!(corner.stage_early(1, 40.0, 0.0, 0.0, 0.0, 0.9), cell.early(40.0, 0.9));

        for (c, r, load) in [(5.0, 0.1, 0.9), (30.0, 2.5, 0.9), (60.0, 6.0, 0.6), (4.0, 2.5, 8.3)] {
            let elmore = r * (c / 2.0 + load);
            let (delay, slew) = corner.stage_early(1, 40.0, c, r, elmore, load);
            let cell_delay = delay - std::f64::consts::LN_2 * elmore;
            let (near, _, _) = pi_model(r, c, elmore, load);
            assert!(cell_delay >= cell.early(40.0, near).0 - 1e-9 && cell_delay <= cell.early(40.0, c + load).0 + 1e-9, "{} fF: {}", c, cell_delay);
            assert!(slew >= 9f64.ln() * elmore - 1e-9 && slew >= cell.early(40.0, near).1 - 1e-9, "{} fF: {}", c, slew);
        }
    }

    #[test]
    fn ceff_hold_takes_the_largest_over_the_data_slews() {
        let mut corner = tests::test_corner();
        let flop = &mut corner.cells[0];
        // the test flop's hold falls as the data slew grows
        assert_eq!(flop.hold_time_over(40.0, 5.0), flop.hold_time(40.0, 5.0));
        flop.hold = vec![tests::table(&[5.0, 40.0, 320.0], &[5.0, 40.0, 320.0], &[[-5.0, -3.0, 5.0], [2.0, 4.0, 8.0], [-20.0, -15.0, -5.0]])];
        assert_eq!(flop.hold_time(5.0, 5.0), -5.0);
        assert_eq!(flop.hold_time_over(5.0, 5.0), 2.0);

        // at the corner's clock slew of 20 ps
        let (share, ceff) = (-5.0 + 2.0 * 15.0 / 35.0, 2.0 + 2.0 * 15.0 / 35.0);
        assert!((corner.hold_bound(0, 5.0) - share).abs() < 1e-9);
        corner.pessimism.early_ceff = true;
        assert!((corner.hold_bound(0, 5.0) - ceff).abs() < 1e-9);
    }
}
