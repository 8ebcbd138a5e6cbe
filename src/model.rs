use crate::geom::{Dbu, Orient, Point, Rect, Transform};
use serde::{Deserialize, Serialize};
use std::collections::BTreeMap;
use std::fmt;

// units: time ps, capacitance fF, resistance kOhm, length um unless a field says dbu

// errors

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum ErrorKind {
    Input,
    Usage,
    Internal,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Error {
    pub kind: ErrorKind,
    pub file: Option<String>,
    pub line: Option<usize>,
    pub message: String,
}

impl Error {
    pub fn input(message: impl Into<String>) -> Error {
        Error { kind: ErrorKind::Input, file: None, line: None, message: message.into() }
    }

    pub fn at(file: &str, line: usize, message: impl Into<String>) -> Error {
        Error {
            kind: ErrorKind::Input,
            file: Some(file.to_string()),
            line: if line > 0 { Some(line) } else { None },
            message: message.into(),
        }
    }

    pub fn usage(message: impl Into<String>) -> Error {
        Error { kind: ErrorKind::Usage, file: None, line: None, message: message.into() }
    }

    pub fn internal(message: impl Into<String>) -> Error {
        Error { kind: ErrorKind::Internal, file: None, line: None, message: message.into() }
    }

    pub fn in_file(mut self, file: &str) -> Error {
        if self.file.is_none() {
            self.file = Some(file.to_string());
        }
        self
    }

    pub fn exit_code(&self) -> i32 {
        match self.kind {
            ErrorKind::Input => 1,
            ErrorKind::Usage => 2,
            ErrorKind::Internal => 3,
        }
    }
}

impl fmt::Display for Error {
    fn fmt(&self, f: &mut fmt::Formatter<'_>) -> fmt::Result {
        if let Some(file) = &self.file {
            write!(f, "{}:", file)?;
            if let Some(line) = self.line {
                write!(f, "{}:", line)?;
            }
            f.write_str(" ")?;
        }
        f.write_str(&self.message)
    }
}

impl std::error::Error for Error {}

pub type Result<T> = std::result::Result<T, Error>;

// corners and modes

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub enum Corner {
    Slow = 0,
    Fast = 1,
}

impl Corner {
    pub const ALL: [Corner; 2] = [Corner::Slow, Corner::Fast];

    pub fn index(self) -> usize {
        self as usize
    }

    pub fn name(self) -> &'static str {
        match self {
            Corner::Slow => "slow",
            Corner::Fast => "fast",
        }
    }
}

// technology

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
pub enum Direction {
    Horizontal,
    Vertical,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Layer {
    pub name: String,
    /// 1 for the lowest routing layer (M1), matching "Metal N" of the extraction rules
    pub routing_index: usize,
    pub direction: Direction,
    /// across the preferred direction
    pub pitch_um: f64,
    pub width_um: f64,
    pub offset_um: f64,
    /// kOhm/um per corner, from the layer RC file
    pub resistance: [f64; 2],
    /// fF/um per corner as given in the layer RC file
    pub capacitance_rc: [f64; 2],
    /// fF/um per corner after the extraction-rule correction at corridor spacing
    pub capacitance: [f64; 2],
    /// share of `capacitance` that couples to both neighbours at corridor spacing, from the
    /// rules table that sets the correction
    pub coupling: [f64; 2],
    /// fF/um per corner of a wire without neighbours, the least ground capacitance over the
    /// rules' contexts at their widest spacing, for hold
    pub capacitance_isolated: [f64; 2],
    pub has_rc: bool,
}

impl Layer {
    pub fn spacing_um(&self) -> f64 {
        self.pitch_um - self.width_um
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct Site {
    pub name: String,
    pub class: String,
    pub width_um: f64,
    pub height_um: f64,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct Technology {
    pub dbu_per_micron: i64,
    /// routing layers, bottom up
    pub layers: Vec<Layer>,
    pub sites: Vec<Site>,
    /// the layer RC file's `set_wire_rc -signal` (kOhm and fF per um)
    pub signal_rc: Option<(f64, f64)>,
}

impl Technology {
    pub fn layer(&self, name: &str) -> Option<&Layer> {
        self.layers.iter().find(|l| l.name == name)
    }

    pub fn site(&self, name: &str) -> Option<&Site> {
        self.sites.iter().find(|s| s.name == name)
    }

    pub fn dbu(&self, um: f64) -> Dbu {
        crate::geom::um_to_dbu(um, self.dbu_per_micron)
    }

    pub fn um(&self, dbu: Dbu) -> f64 {
        crate::geom::dbu_to_um(dbu, self.dbu_per_micron)
    }

    /// Routing layers from `low` to `high` inclusive, by name.
    pub fn layer_range(&self, low: &str, high: &str) -> Option<Vec<&Layer>> {
        let a = self.layer(low)?.routing_index;
        let b = self.layer(high)?.routing_index;
        let (a, b) = (a.min(b), a.max(b));
        Some(self.layers.iter().filter(|l| l.routing_index >= a && l.routing_index <= b).collect())
    }
}

// LEF macros

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
pub enum PinDirection {
    Input,
    Output,
    Inout,
    Internal,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Shape {
    pub layer: String,
    pub rect: Rect,
}

#[derive(Clone, Debug, PartialEq)]
pub struct MacroPin {
    pub name: String,
    pub direction: PinDirection,
    /// SIGNAL, CLOCK, POWER, GROUND
    pub usage: String,
    /// dbu, relative to the master's origin
    pub shapes: Vec<Shape>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Macro {
    pub name: String,
    /// first word of CLASS: CORE, BLOCK, PAD, ENDCAP, COVER, RING
    pub class: String,
    pub width: Dbu,
    pub height: Dbu,
    pub site: Option<String>,
    pub pins: Vec<MacroPin>,
    pub obstructions: Vec<Shape>,
}

impl Macro {
    pub fn pin(&self, name: &str) -> Option<&MacroPin> {
        self.pins.iter().find(|p| p.name == name)
    }

    pub fn is_block(&self) -> bool {
        self.class == "BLOCK"
    }
}

// Liberty

/// Two-dimensional NLDM table. For delay and transition tables `x` is the input slew and `y`
/// the output load; for constraint tables `x` is the data (constrained) pin slew and `y` the clock
/// (related) pin slew. A scalar or one-dimensional table has a single point on the missing axis.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Table {
    pub x: Vec<f64>,
    pub y: Vec<f64>,
    /// values[i][j] at (x[i], y[j])
    pub values: Vec<Vec<f64>>,
}

impl Table {
    pub fn scalar(value: f64) -> Table {
        Table { x: vec![0.0], y: vec![0.0], values: vec![vec![value]] }
    }

    /// Bilinear interpolation, extrapolating linearly outside the table as timers do.
    pub fn lookup(&self, x: f64, y: f64) -> f64 {
        fn bracket(axis: &[f64], v: f64) -> (usize, usize, f64) {
            if axis.len() < 2 {
                return (0, 0, 0.0);
            }
            let mut i = 0;
            while i + 2 < axis.len() && v > axis[i + 1] {
                i += 1;
            }
            let span = axis[i + 1] - axis[i];
            let t = if span == 0.0 { 0.0 } else { (v - axis[i]) / span };
            (i, i + 1, t)
        }
        let (i0, i1, tx) = bracket(&self.x, x);
        let (j0, j1, ty) = bracket(&self.y, y);
        let v = |i: usize, j: usize| self.values[i][j];
        let a = v(i0, j0) + (v(i0, j1) - v(i0, j0)) * ty;
        let b = v(i1, j0) + (v(i1, j1) - v(i1, j0)) * ty;
        a + (b - a) * tx
    }
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum ArcKind {
    Combinational,
    RisingEdge,
    SetupRising,
    HoldRising,
    /// the largest clock insertion delay of a timing model, on its clock pin
    MaxClockTreePath,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Sense {
    PositiveUnate,
    NegativeUnate,
    NonUnate,
}

/// A timing arc from `related_pin` to the pin that holds it.
#[derive(Clone, Debug, PartialEq)]
pub struct TimingArc {
    pub related_pin: String,
    pub kind: ArcKind,
    pub sense: Sense,
    pub cell_rise: Option<Table>,
    pub cell_fall: Option<Table>,
    pub rise_transition: Option<Table>,
    pub fall_transition: Option<Table>,
    pub rise_constraint: Option<Table>,
    pub fall_constraint: Option<Table>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct LibPin {
    pub name: String,
    pub direction: PinDirection,
    /// fF, the larger of capacitance, rise_capacitance and fall_capacitance
    pub capacitance: f64,
    /// fF, the smaller of them, for hold
    pub min_capacitance: f64,
    /// fF, the smaller still of min_capacitance and the low ends of rise_capacitance_range and
    /// fall_capacitance_range, which OpenSTA takes for minimum delays
    pub least_capacitance: f64,
    pub max_capacitance: Option<f64>,
    pub max_transition: Option<f64>,
    pub function: Option<String>,
    pub is_clock: bool,
    pub arcs: Vec<TimingArc>,
}

impl LibPin {
    pub fn arc(&self, related_pin: &str, kind: ArcKind) -> Option<&TimingArc> {
        self.arcs.iter().find(|a| a.related_pin == related_pin && a.kind == kind)
    }
}

#[derive(Clone, Debug, PartialEq)]
pub enum CellClass {
    Buffer { input: String, output: String },
    Inverter { input: String, output: String },
    /// OR of all inputs
    Or { inputs: Vec<String>, output: String },
    /// rising-edge flop with no reset, set or enable
    Flop { clock: String, data: String, output: String, inverting: bool },
    Other,
}

impl CellClass {
    pub fn inverts(&self) -> bool {
        match self {
            CellClass::Inverter { .. } => true,
            CellClass::Flop { inverting, .. } => *inverting,
            _ => false,
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct LibCell {
    pub name: String,
    pub area: f64,
    pub pins: Vec<LibPin>,
    pub class: CellClass,
    pub dont_use: bool,
}

impl LibCell {
    pub fn pin(&self, name: &str) -> Option<&LibPin> {
        self.pins.iter().find(|p| p.name == name)
    }
}

/// One corner's cells, converted to ps, fF and kOhm.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Library {
    pub files: Vec<String>,
    pub cells: BTreeMap<String, LibCell>,
    /// ps, the smallest default_max_transition over the files
    pub default_max_transition: Option<f64>,
}

impl Library {
    pub fn cell(&self, name: &str) -> Option<&LibCell> {
        self.cells.get(name)
    }

    /// Usable cells of a class, by name.
    pub fn usable<'a>(&'a self, keep: impl Fn(&CellClass) -> bool + 'a) -> impl Iterator<Item = &'a LibCell> + 'a {
        self.cells.values().filter(move |c| !c.dont_use && keep(&c.class))
    }
}

// floorplan

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
pub enum PlacementStatus {
    Unplaced,
    Placed,
    Fixed,
    Cover,
}

#[derive(Clone, Copy, Debug, Default, PartialEq, Eq)]
pub struct Halo {
    pub left: Dbu,
    pub bottom: Dbu,
    pub right: Dbu,
    pub top: Dbu,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Component {
    pub name: String,
    pub master: String,
    /// lower-left corner of the placed bounding box (DEF location)
    pub location: Point,
    pub orient: Orient,
    pub status: PlacementStatus,
    pub halo: Option<Halo>,
}

impl Component {
    pub fn is_placed(&self) -> bool {
        self.status != PlacementStatus::Unplaced
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct Row {
    pub name: String,
    pub site: String,
    pub origin: Point,
    pub orient: Orient,
    pub count_x: i64,
    pub count_y: i64,
    pub step_x: Dbu,
    pub step_y: Dbu,
}

#[derive(Clone, Debug, PartialEq)]
pub enum BlockageKind {
    Placement,
    Routing { layer: String },
}

#[derive(Clone, Debug, PartialEq)]
pub struct Blockage {
    pub kind: BlockageKind,
    pub rect: Rect,
}

/// A top-level port of the design.
#[derive(Clone, Debug, PartialEq)]
pub struct IoPin {
    pub name: String,
    pub net: String,
    pub direction: PinDirection,
    /// absolute shapes; empty when the pin is not placed
    pub shapes: Vec<Shape>,
}

/// `inst` is "PIN" for a top-level port, as in DEF.
#[derive(Clone, Debug, PartialEq, Eq, PartialOrd, Ord)]
pub struct Connection {
    pub inst: String,
    pub pin: String,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Net {
    pub name: String,
    pub connections: Vec<Connection>,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct Floorplan {
    pub design: String,
    pub dbu_per_micron: i64,
    pub die: Rect,
    pub rows: Vec<Row>,
    pub components: Vec<Component>,
    pub pins: Vec<IoPin>,
    pub nets: Vec<Net>,
    pub blockages: Vec<Blockage>,
}

impl Floorplan {
    pub fn component(&self, name: &str) -> Option<&Component> {
        self.components.iter().find(|c| c.name == name)
    }

    pub fn net(&self, name: &str) -> Option<&Net> {
        self.nets.iter().find(|n| n.name == name)
    }

    /// Name of the net on `inst`/`pin`, if any.
    pub fn net_of(&self, inst: &str, pin: &str) -> Option<&str> {
        self.nets
            .iter()
            .find(|n| n.connections.iter().any(|c| c.inst == inst && c.pin == pin))
            .map(|n| n.name.as_str())
    }
}

/// The cell and partition masters with the floorplan that uses them.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Design {
    pub floorplan: Floorplan,
    pub macros: BTreeMap<String, Macro>,
}

impl Design {
    pub fn master_of(&self, component: &Component) -> Option<&Macro> {
        self.macros.get(&component.master)
    }

    pub fn transform(&self, component: &Component) -> Option<Transform> {
        let m = self.master_of(component)?;
        Some(Transform::new(component.location, component.orient, m.width, m.height))
    }

    /// Absolute shapes of a pin of a placed component.
    pub fn pin_shapes(&self, inst: &str, pin: &str) -> Option<Vec<Shape>> {
        let component = self.floorplan.component(inst)?;
        let master = self.master_of(component)?;
        let transform = self.transform(component)?;
        let macro_pin = master.pin(pin)?;
        Some(
            macro_pin
                .shapes
                .iter()
                .map(|s| Shape { layer: s.layer.clone(), rect: transform.rect(&s.rect) })
                .collect(),
        )
    }

    /// Centre of the bounding box of a pin's absolute shapes.
    pub fn pin_location(&self, inst: &str, pin: &str) -> Option<Point> {
        let shapes = self.pin_shapes(inst, pin)?;
        let first = shapes.first()?.rect;
        Some(shapes.iter().fold(first, |acc, s| acc.union(&s.rect)).center())
    }
}

// bus file

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum BusClass {
    P2p,
    Broadcast,
    Collection,
    Balanced,
}

impl BusClass {
    pub fn name(self) -> &'static str {
        match self {
            BusClass::P2p => "p2p",
            BusClass::Broadcast => "broadcast",
            BusClass::Collection => "collection",
            BusClass::Balanced => "balanced",
        }
    }
}

#[derive(Clone, Debug, PartialEq, Eq, PartialOrd, Ord)]
pub struct Endpoint {
    pub inst: String,
    pub port: String,
}

impl Endpoint {
    /// Pin name of bit `bit` on a bus of `width` bits.
    pub fn bit_pin(&self, width: u32, bit: u32) -> String {
        if width == 1 {
            self.port.clone()
        } else {
            format!("{}[{}]", self.port, bit)
        }
    }
}

impl fmt::Display for Endpoint {
    fn fmt(&self, f: &mut fmt::Formatter<'_>) -> fmt::Result {
        write!(f, "{}/{}", self.inst, self.port)
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct Bus {
    pub name: String,
    pub class: BusClass,
    pub width: u32,
    pub from: Vec<Endpoint>,
    pub to: Vec<Endpoint>,
    pub credit: Option<String>,
    pub depth: Option<u32>,
    pub request: Option<String>,
    pub timeout: Option<u32>,
    pub service: Option<u32>,
    pub line: usize,
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct BusFile {
    pub file: String,
    pub clock: String,
    pub loop_base: u32,
    pub depth: u32,
    /// minimum core reset length, clk_core cycles
    pub reset_cycles: Option<u32>,
    pub buses: Vec<Bus>,
}

impl BusFile {
    pub fn bus(&self, name: &str) -> Option<&Bus> {
        self.buses.iter().find(|b| b.name == name)
    }

    /// Receive buffer depth of a flit bus.
    pub fn depth_of(&self, bus: &Bus) -> u32 {
        bus.depth.unwrap_or(self.depth)
    }
}

// SDC

#[derive(Clone, Debug, PartialEq)]
pub struct GeneratedClock {
    pub source: String,
    pub master_clock: Option<String>,
    pub divide_by: f64,
    pub multiply_by: f64,
    pub invert: bool,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Clock {
    pub name: String,
    /// ps; for a generated clock, derived from its master
    pub period: f64,
    pub waveform: (f64, f64),
    /// ports or pins the clock is defined on
    pub sources: Vec<String>,
    pub generated: Option<GeneratedClock>,
}

#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct Uncertainty {
    pub setup: f64,
    pub hold: f64,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum DelayKind {
    Input,
    Output,
}

/// One set_input_delay or set_output_delay command.
#[derive(Clone, Debug, PartialEq)]
pub struct PortDelay {
    pub kind: DelayKind,
    pub clock: String,
    /// port names or patterns as written, without brackets
    pub ports: Vec<String>,
    pub max: Option<f64>,
    pub min: Option<f64>,
    /// index into `Sdc::commands`
    pub command: usize,
}

#[derive(Clone, Debug, PartialEq)]
pub struct ClockLatency {
    /// clock names (from get_clocks) or pin/port names
    pub objects: Vec<String>,
    pub on_clocks: bool,
    pub source: bool,
    pub max: Option<f64>,
    pub min: Option<f64>,
}

/// A command as written, kept for rewriting partition SDCs.
#[derive(Clone, Debug, PartialEq)]
pub struct SdcCommand {
    pub name: String,
    /// first and last line of the command, 1-based
    pub first_line: usize,
    pub last_line: usize,
    pub words: Vec<String>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Sdc {
    pub file: String,
    /// mode name for a top-level SDC, master name for a partition SDC
    pub name: String,
    pub text: String,
    pub commands: Vec<SdcCommand>,
    pub clocks: Vec<Clock>,
    pub uncertainty: BTreeMap<String, Uncertainty>,
    pub delays: Vec<PortDelay>,
    pub case_analysis: Vec<(String, String)>,
    pub derate_early: f64,
    pub derate_late: f64,
    pub latencies: Vec<ClockLatency>,
}

impl Sdc {
    pub fn clock(&self, name: &str) -> Option<&Clock> {
        self.clocks.iter().find(|c| c.name == name)
    }

    pub fn uncertainty_of(&self, clock: &str) -> Uncertainty {
        self.uncertainty.get(clock).copied().unwrap_or_default()
    }

    /// Network latency set on a pin (for example `u_tile_0_0/clk`), max and min.
    pub fn pin_latency(&self, pin: &str) -> Option<(f64, f64)> {
        self.latencies
            .iter()
            .filter(|l| !l.on_clocks && !l.source && l.objects.iter().any(|o| crate::sdc::glob_match(o, pin)))
            .last()
            .map(|l| (l.max.or(l.min).unwrap_or(0.0), l.min.or(l.max).unwrap_or(0.0)))
    }

    /// Network latency set on a clock, max and min.
    pub fn clock_latency(&self, clock: &str) -> Option<(f64, f64)> {
        self.latencies
            .iter()
            .filter(|l| l.on_clocks && !l.source && l.objects.iter().any(|o| o == clock))
            .last()
            .map(|l| (l.max.or(l.min).unwrap_or(0.0), l.min.or(l.max).unwrap_or(0.0)))
    }

    /// Budget of one port bit (for example `w_flit_i[3]`): the last matching command wins.
    pub fn port_delay(&self, kind: DelayKind, port: &str) -> Option<&PortDelay> {
        self.delays
            .iter()
            .filter(|d| d.kind == kind && d.ports.iter().any(|p| crate::sdc::glob_match(p, port)))
            .last()
    }
}

// options and inputs

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Options {
    pub lef: Vec<String>,
    pub def: String,
    pub lib_slow: Vec<String>,
    pub lib_fast: Vec<String>,
    /// (mode, file)
    pub sdc: Vec<(String, String)>,
    /// (master, file)
    pub partition_sdc: Vec<(String, String)>,
    pub rc: String,
    pub rules: String,
    pub bus: String,
    pub previous: Option<String>,
    pub degree: u32,
    pub skew_ps: f64,
    /// ps added to every setup and every hold check of a segment, with the skew allowance
    #[serde(default)]
    pub setup_margin_ps: f64,
    #[serde(default)]
    pub hold_margin_ps: f64,
    /// routed over corridor length that the slow corner's setup, slew and load checks assume
    #[serde(default = "default_detour")]
    pub detour: f64,
    /// late stage model, "ceff" or "bound"
    #[serde(default = "default_stage_model")]
    pub stage_model: String,
    /// early stage model, "ceff" or "share"
    #[serde(default = "default_early_model")]
    pub early_model: String,
    pub gcell_um: f64,
    pub layer_low: String,
    pub layer_high: String,
    pub track_share: f64,
    pub row_share: f64,
    pub dont_use: Vec<String>,
    pub threads: usize,
    /// seconds for corridor search and the stage program together
    #[serde(default = "default_time_limit")]
    pub time_limit_s: f64,
    /// percent taken off every max_transition and max_capacitance, as the flow's repair does
    #[serde(default = "default_margin")]
    pub slew_margin: f64,
    #[serde(default = "default_margin")]
    pub cap_margin: f64,
    /// um, the longest wire between two planned cells or pins
    #[serde(default)]
    pub max_wire_length_um: Option<f64>,
    /// um, how near a partition's clock pin a flop must lie to hang on that partition's branch
    #[serde(default = "default_local_reach")]
    pub local_reach_um: f64,
    /// ps, clock latency below a partition's branch beside its pin
    #[serde(default = "default_local_latency")]
    pub local_latency_ps: f64,
    /// ps, planned top-level latency at the fast corner where the SDC sets the stage clock's;
    /// without it the SDC's value is scaled by the trunk estimate's fast to slow ratio
    #[serde(default)]
    pub fast_latency_ps: Option<f64>,
    /// um before the sink within which hold delay may be stacked at a point; a value beyond the
    /// longest corridor lets every segment take hold delay
    #[serde(default = "default_hold_reach")]
    pub hold_reach_um: f64,
}

fn default_detour() -> f64 {
    1.0
}

fn default_early_model() -> String {
    "share".into()
}

fn default_stage_model() -> String {
    "ceff".into()
}

fn default_hold_reach() -> f64 {
    60.0
}

fn default_local_reach() -> f64 {
    150.0
}

fn default_local_latency() -> f64 {
    100.0
}

fn default_margin() -> f64 {
    20.0
}

fn default_time_limit() -> f64 {
    1800.0
}

impl Default for Options {
    fn default() -> Options {
        Options {
            lef: Vec::new(),
            def: String::new(),
            lib_slow: Vec::new(),
            lib_fast: Vec::new(),
            sdc: Vec::new(),
            partition_sdc: Vec::new(),
            rc: String::new(),
            rules: String::new(),
            bus: String::new(),
            previous: None,
            degree: 4,
            skew_ps: 20.0,
            setup_margin_ps: 0.0,
            hold_margin_ps: 0.0,
            detour: default_detour(),
            stage_model: default_stage_model(),
            early_model: default_early_model(),
            gcell_um: 5.4,
            layer_low: "M4".into(),
            layer_high: "M7".into(),
            track_share: 0.6,
            row_share: 0.5,
            dont_use: default_dont_use(),
            threads: 1,
            time_limit_s: default_time_limit(),
            slew_margin: default_margin(),
            cap_margin: default_margin(),
            max_wire_length_um: None,
            local_reach_um: default_local_reach(),
            local_latency_ps: default_local_latency(),
            fast_latency_ps: None,
            hold_reach_um: default_hold_reach(),
        }
    }
}

pub fn default_dont_use() -> Vec<String> {
    ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"].iter().map(|s| s.to_string()).collect()
}

/// Everything the planner reads, loaded and checked.
#[derive(Clone, Debug)]
pub struct Inputs {
    pub options: Options,
    pub technology: Technology,
    pub design: Design,
    /// indexed by `Corner::index()`
    pub libraries: [Library; 2],
    pub buses: BusFile,
    /// one per mode, in the order given
    pub modes: Vec<Sdc>,
    /// by partition master
    pub partition_sdcs: BTreeMap<String, Sdc>,
    pub previous: Option<PlanFile>,
    /// SHA-256 of the database fingerprint
    pub database_sha256: String,
}

impl Inputs {
    pub fn library(&self, corner: Corner) -> &Library {
        &self.libraries[corner.index()]
    }

    /// Stage clock period of a mode, ps.
    pub fn period(&self, mode: &Sdc) -> Result<f64> {
        mode.clock(&self.buses.clock).map(|c| c.period).ok_or_else(|| {
            Error::input(format!("mode {}: no clock named {}", mode.name, self.buses.clock)).in_file(&mode.file)
        })
    }
}

// plan

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum LinkStatus {
    Closed,
    Open,
    Kept,
}

impl LinkStatus {
    pub fn name(self) -> &'static str {
        match self {
            LinkStatus::Closed => "closed",
            LinkStatus::Open => "open",
            LinkStatus::Kept => "kept",
        }
    }
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct LoopCheck {
    pub cycles: u32,
    pub depth: u32,
    pub fits: bool,
    pub needs_depth: u32,
    pub max_corridor_um: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct LinkPlan {
    pub name: String,
    pub class: BusClass,
    pub status: LinkStatus,
    #[serde(default, skip_serializing_if = "Option::is_none")]
    pub reason: Option<String>,
    pub signature: String,
    pub length_um: f64,
    pub bends: u32,
    /// dbu, source first
    pub corridor: Vec<[Dbu; 2]>,
    /// [horizontal, vertical]
    pub layers: [String; 2],
    pub stages: u32,
    /// stage flops on the whole bus (stages times bits, and the tree's nodes for the root bus)
    #[serde(default)]
    pub flops: u32,
    pub repeaters: u32,
    /// keyed "slow_func", "fast_func", "slow_test", "fast_test"
    pub slack_ps: BTreeMap<String, f64>,
    #[serde(rename = "loop", default, skip_serializing_if = "Option::is_none")]
    pub credit_loop: Option<LoopCheck>,
    /// stage count of every endpoint pin of a broadcast, collection or balanced bus, by INST/PORT
    #[serde(default, skip_serializing_if = "BTreeMap::is_empty")]
    pub sink_stages: BTreeMap<String, u32>,
    /// every flop-to-flop segment with the clock assumption it was checked under
    #[serde(default, skip_serializing_if = "Vec::is_empty")]
    pub segments: Vec<SegmentTiming>,
    /// each planned wire with its cells, for reuse by a later run
    #[serde(default, skip_serializing_if = "Vec::is_empty")]
    pub wires: Vec<WirePlan>,
}

/// One segment between two registers (partition ports stand for the partition's own).
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct SegmentTiming {
    pub wire: String,
    /// a partition pin (bus bit 0) or a stage cell name without its bit suffix
    pub from: String,
    pub to: String,
    pub length_um: f64,
    pub common_point: String,
    /// keyed "slow", "fast"
    pub launch_latency_ps: BTreeMap<String, f64>,
    pub capture_latency_ps: BTreeMap<String, f64>,
    /// keyed "slow_func", "fast_func", ...
    pub slack_ps: BTreeMap<String, f64>,
    /// what the clock tree may cost the segment, keyed like slack_ps: late launch less early
    /// capture latency below the common point plus the skew allowance (setup at slow, the
    /// reverse at fast for hold)
    #[serde(default, skip_serializing_if = "BTreeMap::is_empty")]
    pub clock_penalty_ps: BTreeMap<String, f64>,
    /// the delay model's own figures for calibration: late, early, setup, hold
    #[serde(default, skip_serializing_if = "BTreeMap::is_empty")]
    pub model_ps: BTreeMap<String, f64>,
}

/// One planned wire: its points (pin, grid cell centres, pin) and its cells by point index.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct WirePlan {
    pub id: String,
    pub path: Vec<[Dbu; 2]>,
    pub cells: Vec<WireCell>,
    /// what the ends stand for and the wire RC, for calibration
    #[serde(default, skip_serializing_if = "serde_json::Value::is_null")]
    pub ends: serde_json::Value,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct WireCell {
    pub point: usize,
    pub master: String,
}

/// The minimum core reset against the longest drain of the unreset stage flops.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ResetCheck {
    /// None when the bus file has no reset_cycles statement
    pub reset_cycles: Option<u32>,
    pub drain_cycles: u32,
    pub worst: String,
    pub fits: bool,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct TreeNode {
    pub name: String,
    pub x: Dbu,
    pub y: Dbu,
    #[serde(default)]
    pub parent: Option<String>,
    #[serde(default)]
    pub children: Vec<String>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct TreePlan {
    pub degree: u32,
    pub nodes: Vec<TreeNode>,
    pub round_trip_cycles: u32,
    pub timeout: u32,
    pub service: u32,
    #[serde(default)]
    pub endpoints: Vec<TreeEndpoint>,
}

/// Registers between the root's pins and one endpoint's, edge stages and node registers together.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct TreeEndpoint {
    pub inst: String,
    pub request_stages: u32,
    pub response_stages: u32,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "op", rename_all = "snake_case")]
pub enum Change {
    AddInst { name: String, master: String, x: Dbu, y: Dbu, orient: Orient, link: String },
    AddNet { name: String, link: String },
    Disconnect { inst: String, pin: String, net: String, link: String },
    Connect { inst: String, pin: String, net: String, link: String },
    RemoveInst { name: String, link: String },
}

impl Change {
    pub fn link(&self) -> &str {
        match self {
            Change::AddInst { link, .. }
            | Change::AddNet { link, .. }
            | Change::Disconnect { link, .. }
            | Change::Connect { link, .. }
            | Change::RemoveInst { link, .. } => link,
        }
    }
}

/// Route guide of one planned net: the part of its link's corridor the net runs along.
#[derive(Clone, Debug, PartialEq)]
pub struct NetGuide {
    pub net: String,
    /// dbu, in order along the net
    pub path: Vec<Point>,
    /// [horizontal, vertical]
    pub layers: [String; 2],
}

/// New budget of one partition port (all bits of a bus port alike), on one instance.
#[derive(Clone, Debug, PartialEq)]
pub struct PortBudget {
    pub master: String,
    pub inst: String,
    /// port name without bit index, as in the bus file
    pub port: String,
    /// bits of the port; a port of one bit has no index
    pub width: u32,
    pub kind: DelayKind,
    pub max_ps: f64,
    /// at the slow and the fast corner
    pub min_ps: [f64; 2],
}

/// Partition port ends by INST/PORT: timed by the partition's Liberty view, or by the
/// stand-in stage flop where no view was given.
#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct PortViews {
    pub liberty: Vec<String>,
    pub stand_in: Vec<String>,
}

/// What `plan::run` returns.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Plan {
    pub links: Vec<LinkPlan>,
    pub tree: Option<TreePlan>,
    pub changes: Vec<Change>,
    pub guides: Vec<NetGuide>,
    pub budgets: Vec<PortBudget>,
    pub reset: Option<ResetCheck>,
    pub views: PortViews,
    pub clock: Option<ClockRecord>,
}

/// The planned top-level clock: common point, latency below it per corner, and where each
/// latency came from (`sdc`, `--fast-latency`, `sdc x R` with the estimate's ratio R, or
/// `estimate`).
#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct ClockRecord {
    pub common_point: String,
    pub latency_ps: BTreeMap<String, f64>,
    pub source: BTreeMap<String, String>,
    /// the partition instance whose clock branch each added register group hangs on, by group
    /// (`bp_x_s1`, `bp_cfg_rsp_n2`); a group not named hangs below the common point
    #[serde(default)]
    pub branches: BTreeMap<String, String>,
}

/// plan.json as written and read.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct PlanFile {
    pub format: String,
    pub design: String,
    pub database_sha256: String,
    pub dbu_per_micron: i64,
    pub options: serde_json::Value,
    pub links: Vec<LinkPlan>,
    #[serde(default)]
    pub tree: Option<TreePlan>,
    #[serde(default)]
    pub reset: Option<ResetCheck>,
    #[serde(default)]
    pub views: PortViews,
    #[serde(default)]
    pub clock: Option<ClockRecord>,
    pub changes: Vec<Change>,
}

pub const PLAN_FORMAT: &str = "busplan-plan 1";
