use crate::delay::{CornerModel, Role, Wire};

/// Prefix sums over the pieces of one wire, which give the exact distributed Elmore delay
/// between any two of its points.
#[derive(Clone, Debug)]
struct Sums {
    r: Vec<f64>,
    c: Vec<f64>,
    half_rc: Vec<f64>,
    r_cdown: Vec<f64>,
    /// every coupling share of the pieces, largest first, with the count of pieces that have it
    /// up to each point
    shares: Vec<(f64, Vec<u32>)>,
}

impl Sums {
    fn new(pieces: &[(f64, Wire)]) -> Sums {
        let n = pieces.len() + 1;
        let mut sums = Sums { r: vec![0.0; n], c: vec![0.0; n], half_rc: vec![0.0; n], r_cdown: vec![0.0; n], shares: Vec::new() };
        // a piece of no length adds no coupling to its span
        let mut values: Vec<f64> = pieces.iter().filter(|p| p.0 > 0.0).map(|p| p.1.k).collect();
        values.sort_by(|a, b| b.total_cmp(a));
        values.dedup();
        sums.shares = values.into_iter().map(|k| (k, vec![0; n])).collect();
        for (i, (length, wire)) in pieces.iter().enumerate() {
            let (ri, ci) = (wire.r * length, wire.c * length);
            sums.r[i + 1] = sums.r[i] + ri;
            sums.c[i + 1] = sums.c[i] + ci;
            sums.half_rc[i + 1] = sums.half_rc[i] + ri * ci / 2.0;
            sums.r_cdown[i + 1] = sums.r_cdown[i] + ri * sums.c[i + 1];
            for (k, counts) in sums.shares.iter_mut() {
                counts[i + 1] = counts[i] + (*k == wire.k && *length > 0.0) as u32;
            }
        }
        sums
    }

    /// Resistance, capacitance and distributed Elmore delay into no load from point j to k.
    fn span(&self, j: usize, k: usize) -> (f64, f64, f64) {
        let r = self.r[k] - self.r[j];
        let c = self.c[k] - self.c[j];
        let elmore = (self.half_rc[k] - self.half_rc[j]) + self.c[k] * r - (self.r_cdown[k] - self.r_cdown[j]);
        (r, c, elmore)
    }

    /// The largest coupling share of the pieces from point j to k.
    fn share(&self, j: usize, k: usize) -> f64 {
        self.shares.iter().find(|(_, counts)| counts[k] > counts[j]).map_or(0.0, |(share, _)| *share)
    }

    /// Late capacitance and Elmore delay into `load` on the wire stretched `detour` times. The
    /// coupling share k of the span sits at its far end, as the extractor writes a straight
    /// routed piece, so the delay is D_w + k (R C - D_w) + R load.
    fn late(&self, j: usize, k: usize, load: f64, detour: f64) -> (f64, f64, f64) {
        let (r, c, elmore) = self.span(j, k);
        let (r, c, elmore) = (detour * r, detour * c, detour * detour * elmore);
        (c, r, elmore + self.share(j, k) * (r * c - elmore) + r * load)
    }
}

/// Wire along a corridor. Setup and the slew limits take the late wire, on the layers with the
/// largest RC product and stretched by the detour, and hold the early one, on the layers with
/// the smallest at the corridor's own length.
#[derive(Clone, Debug)]
pub struct Line {
    pub at: Vec<f64>,
    late: Sums,
    early: Sums,
    /// the late wire at the RC of the limit checks
    limit: Option<Sums>,
    /// length over corridor length of every late piece
    detour: f64,
    /// the late pieces before the detour
    late_pieces: Vec<Wire>,
}

impl Line {
    /// One set of pieces for both models; `pieces[i]` runs from point i to point i + 1.
    pub fn new(pieces: &[(f64, Wire)]) -> Line {
        Line::corridor(pieces, pieces, None, 1.0)
    }

    /// Late and early pieces of the same lengths, and optionally the late pieces at the RC of
    /// the limit checks.
    pub fn corridor(late: &[(f64, Wire)], early: &[(f64, Wire)], limit: Option<&[(f64, Wire)]>, detour: f64) -> Line {
        let mut at = vec![0.0; late.len() + 1];
        for (i, (length, _)) in late.iter().enumerate() {
            at[i + 1] = at[i] + length;
        }
        Line {
            at,
            late: Sums::new(late),
            early: Sums::new(early),
            limit: limit.map(Sums::new),
            detour,
            late_pieces: late.iter().map(|p| p.1).collect(),
        }
    }

    pub fn points(&self) -> usize {
        self.at.len()
    }

    pub fn length(&self) -> f64 {
        *self.at.last().unwrap_or(&0.0)
    }

    /// Wire capacitance, resistance and late Elmore delay from point j to point k into `load`,
    /// for setup.
    pub fn late(&self, j: usize, k: usize, load: f64) -> (f64, f64, f64) {
        self.late.late(j, k, load, self.detour)
    }

    /// Wire capacitance and distributed Elmore delay from point j to point k into `load`, for
    /// hold.
    pub fn early(&self, j: usize, k: usize, load: f64) -> (f64, f64) {
        let (c, _, elmore) = self.early_span(j, k, load);
        (c, elmore)
    }

    /// The same with the span's resistance: capacitance, resistance and Elmore delay.
    pub fn early_span(&self, j: usize, k: usize, load: f64) -> (f64, f64, f64) {
        let (r, c, elmore) = self.early.span(j, k);
        (c, r, elmore + r * load)
    }

    /// The late figures on the RC of the limit checks.
    pub fn limit(&self, j: usize, k: usize, load: f64) -> (f64, f64, f64) {
        self.limit.as_ref().unwrap_or(&self.late).late(j, k, load, self.detour)
    }

    /// Late wire per um of corridor of piece i, the detour included.
    pub fn late_piece(&self, i: usize) -> Wire {
        let wire = self.late_pieces[i];
        Wire { r: self.detour * wire.r, c: self.detour * wire.c, k: wire.k }
    }
}

/// Start of a planned wire.
#[derive(Clone, Copy, Debug, PartialEq)]
pub enum Source {
    /// a partition output port; the cell stands for the boundary flop that drives it
    Port { driver: usize },
    /// a flop placed by the planner at the start (a tree node)
    Flop { cell: usize },
    /// a partition output port that drives a planned fanout buffer over a stub of `stub_c` fF
    /// and `stub_r` kOhm with coupling share `stub_k`; the buffer drives this wire and its
    /// siblings
    Fanout { driver: usize, buffer: usize, stub_c: f64, stub_r: f64, stub_k: f64 },
}

/// End of a planned wire.
#[derive(Clone, Copy, Debug, PartialEq)]
pub enum Sink {
    /// a partition input port with its pin capacitance at each corner and its max_transition
    Port { cap: f64, fast_cap: f64, max_transition: f64 },
    /// `count` flops at the end (a distribution node feeds one flop per child)
    Flop { cell: usize, count: u32 },
    /// an OR gate input followed by a flop (a collection node)
    Or { gate: usize, flop: usize },
}

/// Offsets of one mode, ps. A setup check passes when
/// launch + late * data + setup time <= capture, a hold check when
/// launch_hold + early * data >= capture_hold + hold time.
#[derive(Clone, Debug, PartialEq)]
pub struct ModeLimits {
    pub name: String,
    pub late: f64,
    pub early: f64,
    pub source_launch: f64,
    pub source_launch_hold: f64,
    pub sink_capture: f64,
    pub sink_capture_hold: f64,
    pub stage_launch: f64,
    pub stage_launch_hold: f64,
    pub stage_capture: f64,
    pub stage_capture_hold: f64,
    /// slack that a segment gains at slow (setup) and fast (hold) when its common point is a
    /// partition's clock branch beside its pin, (late - early) (L - X)
    pub local_setup_gain: f64,
    pub local_hold_gain: f64,
}

/// Where the common point of a segment's two clock paths lies: at the stage clock source, or
/// on the clock branch of the source's or the sink's partition beside its clock pin.
#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, Default)]
pub enum Anchor {
    #[default]
    Root,
    Source,
    Sink,
}

#[derive(Clone, Debug)]
pub struct Problem<'a> {
    pub slow: &'a CornerModel,
    pub fast: &'a CornerModel,
    pub line: &'a Line,
    /// candidate points strictly inside the line, ascending, with the row area free there
    pub sites: Vec<(usize, f64)>,
    pub width: u32,
    pub repeaters: Vec<usize>,
    pub flops: Vec<usize>,
    pub source: Source,
    pub sink: Sink,
    pub modes: Vec<ModeLimits>,
    pub max_span_um: f64,
    pub max_slew: f64,
    /// factors on Liberty max_transition and max_capacitance (one less the flow's margin)
    pub slew_factor: f64,
    pub cap_factor: f64,
    pub max_stages: u32,
    pub labels_per_node: usize,
    /// extra load on the source from sibling branches (a broadcast from one port)
    pub source_extra_load: f64,
    /// the first cell must sit within this distance of the source
    pub first_within_um: Option<f64>,
    /// the chain must invert (it follows an inverting tree-node flop)
    pub invert: bool,
    /// partial plans kept beyond the cheapest for their late early arrival (hold delay)
    pub hold_labels: usize,
    /// the planned top-level latency at each corner when the SDC sets it, and the sink port's -min budget,
    /// which the reason of an unclosable segment restates as limits
    pub latency: Option<[f64; 2]>,
    pub sink_min: Option<f64>,
    /// repeaters that may be stacked at one point as hold delay, up to `hold_run` in a row, at
    /// points within `hold_reach_um` of the sink
    pub hold_cells: Vec<usize>,
    pub hold_run: usize,
    pub hold_reach_um: f64,
    /// by line point: a stage flop there lies within the local reach of the source partition's
    /// clock pin, and hangs on that branch unless it hangs on the sink's (empty when the source
    /// is no port)
    pub source_near: Vec<bool>,
    /// by line point: a stage flop there lies within the local reach of the sink partition's
    /// clock pin, and so hangs on that partition's branch
    pub sink_near: Vec<bool>,
    /// the source and the sink are partition ports, whose registers hang on their partition's
    /// branch
    pub source_branch: bool,
    pub sink_branch: bool,
    /// source and sink are ports of the same partition instance
    pub same_partition: bool,
    /// the common point of a segment with no stage (a tree node flop beside its partition)
    pub direct_anchor: Anchor,
    /// the reason quotes the view's hold constraint rather than the sink's -min budget
    pub sink_min_from_view: bool,
}

/// Where a segment of a chain starts and ends: the source straight into the sink, the source
/// into the first stage flop, one stage flop into the next, or the last one into the sink.
#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Kind {
    Direct,
    First,
    Middle,
    Last,
}

/// A chain of one kind of segment with no wire: the launching register (None for the source),
/// then `run` copies of `repeater`, and its late and early data delay and worst slack.
#[derive(Clone, Debug, PartialEq)]
pub struct Chain {
    pub launch: Option<usize>,
    pub repeater: usize,
    pub run: usize,
    pub late: f64,
    pub early: f64,
    pub worst: f64,
}

/// Hold need and setup allowance of one kind of segment in its worst mode, both in data delay
/// from the launching clock pin (clock to output included), with its best chain.
#[derive(Clone, Debug, PartialEq)]
pub struct Window {
    pub kind: Kind,
    pub mode: usize,
    /// early delay that hold needs at the fast corner
    pub need: f64,
    /// late delay that setup allows at the slow corner
    pub allow: f64,
    pub chain: Chain,
    /// the chain with the most hold slack among those that meet setup in every mode
    pub within: Option<Chain>,
    /// a chain that would close if the rows had room for it, when the one that fits does not
    pub free: Option<Chain>,
    /// free row area at the best point for the chain's repeaters, um2
    pub room: f64,
    /// least late delay of the wire that a segment with no stage carries, 0 for other kinds
    pub wire_late: f64,
}

#[derive(Clone, Copy, Debug, PartialEq)]
struct State {
    arrival: f64,
    slew: f64,
    early_arrival: f64,
    early_slew: f64,
    /// slew at the RC of the limit checks, infinite when a limit is broken
    limit_slew: f64,
}

/// Drives of one driver over one span, by input slews. Labels that reach a driver with the same
/// slews get the same increments, so each distinct set is timed once.
#[derive(Default)]
struct Steps {
    seen: std::collections::HashMap<[u64; 3], State, std::hash::BuildHasherDefault<Mix>>,
}

/// Multiply-rotate hash of whole words, far cheaper than the default on keys of three slews.
#[derive(Default)]
struct Mix(u64);

impl std::hash::Hasher for Mix {
    fn write(&mut self, bytes: &[u8]) {
        for chunk in bytes.chunks(8) {
            let mut word = [0u8; 8];
            word[..chunk.len()].copy_from_slice(chunk);
            self.write_u64(u64::from_le_bytes(word));
        }
    }

    fn write_u64(&mut self, value: u64) {
        self.0 = (self.0.rotate_left(5) ^ value).wrapping_mul(0x51_7c_c1_b7_27_22_0a_95);
    }

    fn finish(&self) -> u64 {
        self.0
    }
}

impl Steps {
    #[allow(clippy::too_many_arguments)]
    fn drive(&mut self, problem: &Problem, driver: Driver, state: &State, j: usize, k: usize, load: f64, fast_load: f64, load_max_transition: f64) -> State {
        if driver == Driver::Source {
            return problem.drive(driver, state, j, k, load, fast_load, load_max_transition);
        }
        let key = [state.slew.to_bits(), state.early_slew.to_bits(), state.limit_slew.to_bits()];
        let step = *self.seen.entry(key).or_insert_with(|| {
            let start = State { arrival: 0.0, early_arrival: 0.0, ..*state };
            problem.drive(driver, &start, j, k, load, fast_load, load_max_transition)
        });
        State { arrival: state.arrival + step.arrival, early_arrival: state.early_arrival + step.early_arrival, ..step }
    }
}

#[derive(Clone, Debug)]
struct Label {
    cells: u32,
    stages: u32,
    odd: bool,
    from_source: bool,
    /// the branch that the segment's launching register hangs on
    start: Anchor,
    state: State,
    /// shared until a capture changes it, since most steps only add a repeater
    worst: std::rc::Rc<[f64]>,
    back: Option<(usize, usize, usize)>,
}

/// One planned element: a repeater or stage flop at a point of the line.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Placed {
    pub point: usize,
    pub cell: usize,
}

/// Slack of one flop-to-flop segment, per mode: setup at the slow corner, hold at the fast one.
#[derive(Clone, Debug, PartialEq)]
pub struct SegmentSlack {
    pub from_point: usize,
    pub to_point: usize,
    pub setup: Vec<f64>,
    pub hold: Vec<f64>,
    /// the model's own figures, underated: late and early data arrival from the launch (an
    /// OR gate at the sink included), and the capture flop's setup and hold time
    pub late: f64,
    pub early: f64,
    pub setup_time: f64,
    pub hold_time: f64,
    pub anchor: Anchor,
    /// the branch that the capturing register hangs on (Sink at a partition port)
    pub capture_branch: Anchor,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Solution {
    pub stages: u32,
    /// cells on one bit
    pub cells: u32,
    pub placed: Vec<Placed>,
    pub segments: Vec<SegmentSlack>,
}

impl Solution {
    pub fn worst_setup(&self, mode: usize) -> f64 {
        self.segments.iter().map(|s| s.setup[mode]).fold(f64::INFINITY, f64::min)
    }

    pub fn worst_hold(&self, mode: usize) -> f64 {
        self.segments.iter().map(|s| s.hold[mode]).fold(f64::INFINITY, f64::min)
    }
}

#[derive(Clone, Copy, Debug, PartialEq)]
enum Driver {
    Source,
    Cell(usize),
}

impl<'a> Problem<'a> {
    fn sink_cap(&self) -> f64 {
        match self.sink {
            Sink::Port { cap, .. } => cap,
            Sink::Flop { cell, count } => self.slow.cells[cell].input_cap * count as f64,
            Sink::Or { gate, .. } => self.slow.cells[gate].input_cap,
        }
    }

    fn fast_sink_cap(&self) -> f64 {
        match self.sink {
            Sink::Port { fast_cap, .. } => fast_cap,
            Sink::Flop { cell, count } => self.fast.cells[cell].input_cap_min * count as f64,
            Sink::Or { gate, .. } => self.fast.cells[gate].input_cap_min,
        }
    }

    fn launch_state(&self) -> State {
        State { arrival: 0.0, slew: self.slow.clock_slew, early_arrival: 0.0, early_slew: self.fast.clock_slew, limit_slew: self.slow.clock_slew }
    }

    /// The first hop from a partition port, which may have to reach rows far from the pin, is
    /// held only to the Liberty limits and not to the planner's own slew target.
    fn port_hop(&self, driver: Driver) -> bool {
        driver == Driver::Source && matches!(self.source, Source::Port { .. } | Source::Fanout { .. })
    }

    /// max_transition at the sink pin
    fn sink_max_transition(&self) -> f64 {
        match self.sink {
            Sink::Port { max_transition, .. } => max_transition,
            Sink::Flop { cell, .. } => self.slow.cells[cell].max_transition,
            Sink::Or { gate, .. } => self.slow.cells[gate].max_transition,
        }
    }

    /// Slew at the load when the driver, its wire and the load meet the Liberty limits of the
    /// slow corner with the margins, or infinity.
    fn limit_slew(&self, driver: Driver, input_slew: f64, j: usize, k: usize, load: f64, load_max_transition: f64) -> f64 {
        let mut input_slew = input_slew;
        let (cell, extra) = match driver {
            Driver::Cell(cell) => (cell, 0.0),
            Driver::Source => match self.source {
                Source::Flop { cell } => (cell, self.source_extra_load),
                Source::Port { driver } => (driver, self.source_extra_load),
                Source::Fanout { driver, buffer, stub_c, stub_r, stub_k } => {
                    let cap = self.slow.cells[buffer].input_cap;
                    let stub = self.slow.stage_late(driver, input_slew, stub_c, stub_r, stub_r * (stub_c * (1.0 + stub_k) / 2.0 + cap), cap);
                    let timing = &self.slow.cells[driver];
                    if stub.driver_slew > timing.max_transition * self.slew_factor
                        || stub.load_slew > self.slow.cells[buffer].max_transition * self.slew_factor
                        || stub_c + cap > timing.max_capacitance * self.cap_factor
                    {
                        return f64::INFINITY;
                    }
                    input_slew = stub.load_slew;
                    (buffer, self.source_extra_load)
                }
            },
        };
        let (wire_c, wire_r, elmore) = self.line.limit(j, k, load);
        let stage = self.slow.stage_late(cell, input_slew, wire_c + extra, wire_r, elmore, load);
        let timing = &self.slow.cells[cell];
        let legal = stage.driver_slew <= timing.max_transition * self.slew_factor
            && stage.load_slew <= load_max_transition * self.slew_factor
            && wire_c + extra + load <= timing.max_capacitance * self.cap_factor;
        if legal {
            stage.load_slew
        } else {
            f64::INFINITY
        }
    }

    /// Drive from point j to point k into a load of `load` (slow) and `fast_load` fF whose pin
    /// has `load_max_transition`.
    fn drive(&self, driver: Driver, state: &State, j: usize, k: usize, load: f64, fast_load: f64, load_max_transition: f64) -> State {
        let mut next = self.drive_timing(driver, state, j, k, load, fast_load);
        next.limit_slew = self.limit_slew(driver, state.limit_slew, j, k, load, load_max_transition);
        next
    }

    fn drive_timing(&self, driver: Driver, state: &State, j: usize, k: usize, load: f64, fast_load: f64) -> State {
        let (wire_c, wire_r, elmore) = self.line.late(j, k, load);
        let (fast_c, fast_r, fast_elmore) = self.line.early_span(j, k, fast_load);
        match driver {
            Driver::Cell(cell) => {
                let late = self.slow.stage_late(cell, state.slew, wire_c, wire_r, elmore, load);
                let (early, early_slew) = self.fast.stage_early(cell, state.early_slew, fast_c, fast_r, fast_elmore, fast_load);
                State {
                    arrival: state.arrival + late.delay(),
                    slew: late.load_slew,
                    early_arrival: state.early_arrival + early,
                    early_slew,
                    limit_slew: 0.0,
                }
            }
            Driver::Source => match self.source {
                Source::Flop { cell } => {
                    let extra = self.source_extra_load;
                    let late = self.slow.stage_late(cell, state.slew, wire_c + extra, wire_r, elmore, load);
                    let (early, early_slew) = self.fast.stage_early(cell, state.early_slew, fast_c, fast_r, fast_elmore, fast_load + extra);
                    State { arrival: late.delay(), slew: late.load_slew, early_arrival: early, early_slew, limit_slew: 0.0 }
                }
                Source::Port { driver } => {
                    // the partition's budget covers its flop into no load, so only the extra
                    // delay from the top-level wire is added, and nothing for hold
                    let extra = self.source_extra_load;
                    let late = self.slow.stage_late(driver, state.slew, wire_c + extra, wire_r, elmore, load);
                    let (bare, _) = self.slow.cells[driver].late(state.slew, 0.0);
                    let (_, early_slew) = self.fast.stage_early(driver, state.early_slew, fast_c, fast_r, fast_elmore, fast_load);
                    State {
                        arrival: late.delay() - bare * self.slow.pessimism.late,
                        slew: late.load_slew,
                        early_arrival: self.fast.pessimism.early_elmore * fast_elmore,
                        early_slew,
                        limit_slew: 0.0,
                    }
                }
                Source::Fanout { driver, buffer, stub_c, stub_r, stub_k } => {
                    // as for a port, plus the buffer; the stub's own early delay is left out
                    let extra = self.source_extra_load;
                    let cap = self.slow.cells[buffer].input_cap;
                    let stub = self.slow.stage_late(driver, state.slew, stub_c, stub_r, stub_r * (stub_c * (1.0 + stub_k) / 2.0 + cap), cap);
                    let (bare, _) = self.slow.cells[driver].late(state.slew, 0.0);
                    let late = self.slow.stage_late(buffer, stub.load_slew, wire_c + extra, wire_r, elmore, load);
                    let fast_cap = self.fast.cells[buffer].input_cap_min;
                    let (_, stub_early_slew) = self.fast.stage_early(driver, state.early_slew, stub_c, 0.0, 0.0, fast_cap);
                    let (early, early_slew) = self.fast.stage_early(buffer, stub_early_slew, fast_c, fast_r, fast_elmore, fast_load + extra);
                    State {
                        arrival: stub.delay() - bare * self.slow.pessimism.late + late.delay(),
                        slew: late.load_slew,
                        early_arrival: early,
                        early_slew,
                        limit_slew: 0.0,
                    }
                }
            },
        }
    }

    /// Setup and hold slack per mode of a segment ending in `state` at a stage flop or the sink.
    fn capture(&self, state: &State, from_source: bool, at_sink: bool, stage_flop: usize, local: bool) -> (Vec<f64>, Vec<f64>) {
        let (setup, hold, _) = self.capture_figures(state, from_source, at_sink, stage_flop, local);
        (setup, hold)
    }

    /// Branch that a stage flop at `point` hangs on: the sink partition's where the point lies
    /// within its local reach, else the source partition's where it lies within that one's,
    /// else the stage clock's source. Where a flop hangs follows from its point alone.
    fn hang(&self, point: usize) -> Anchor {
        if near(&self.sink_near, point) {
            Anchor::Sink
        } else if near(&self.source_near, point) {
            Anchor::Source
        } else {
            Anchor::Root
        }
    }

    /// Branch of the register that launches the chain.
    fn source_hang(&self) -> Anchor {
        if self.source_branch {
            Anchor::Source
        } else {
            Anchor::Root
        }
    }

    /// Branch of the register that captures a segment ending at `point`.
    fn end_hang(&self, at_sink: bool, point: usize) -> Anchor {
        match at_sink {
            true if self.sink_branch => Anchor::Sink,
            true => Anchor::Root,
            false => self.hang(point),
        }
    }

    /// Common point of a segment from a register on branch `start` to one on branch `end`:
    /// the branch when both hang on the same partition, else the stage clock's source.
    fn common(&self, start: Anchor, end: Anchor) -> Anchor {
        match (start, end) {
            (Anchor::Root, _) | (_, Anchor::Root) => Anchor::Root,
            (a, b) if a == b => a,
            _ if self.same_partition => Anchor::Source,
            _ => Anchor::Root,
        }
    }

    /// Common point of a segment that starts on branch `start` and ends at `point` (the sink
    /// with `at_sink`). A segment with no stage takes the wire's own common point.
    fn anchor(&self, from_source: bool, at_sink: bool, start: Anchor, point: usize) -> Anchor {
        if from_source && at_sink {
            return self.direct_anchor;
        }
        self.common(start, self.end_hang(at_sink, point))
    }

    /// Whether any segment of a kind can have its common point beside a partition pin, for
    /// the windows, which must never be tighter than the program.
    fn kind_local(&self, kind: Kind) -> bool {
        match kind {
            Kind::Direct => self.direct_anchor != Anchor::Root,
            Kind::First => self.sites.iter().any(|s| self.common(self.source_hang(), self.hang(s.0)) != Anchor::Root),
            Kind::Middle => self.sites.iter().any(|s| self.hang(s.0) != Anchor::Root),
            Kind::Last => self.sites.iter().any(|s| self.common(self.hang(s.0), self.end_hang(true, s.0)) != Anchor::Root),
        }
    }

    fn capture_figures(&self, state: &State, from_source: bool, at_sink: bool, stage_flop: usize, local: bool) -> (Vec<f64>, Vec<f64>, [f64; 4]) {
        let mut setup = Vec::with_capacity(self.modes.len());
        let mut hold = Vec::with_capacity(self.modes.len());

        // the sink's own part: gate delay ahead of a node flop, and the flop's checks
        let (flop, gate_late, gate_early, slew, early_slew) = if at_sink {
            match self.sink {
                Sink::Port { .. } => (None, 0.0, 0.0, state.slew, state.early_slew),
                Sink::Flop { cell, .. } => (Some(cell), 0.0, 0.0, state.slew, state.early_slew),
                Sink::Or { gate, flop } => {
                    let load = self.slow.cells[flop].input_cap;
                    let late = self.slow.stage_late(gate, state.slew, 0.0, 0.0, 0.0, load);
                    let (early, early_out) = self.fast.stage_early(gate, state.early_slew, 0.0, 0.0, 0.0, self.fast.cells[flop].input_cap_min);
                    (Some(flop), late.delay(), early, late.load_slew, early_out)
                }
            }
        } else {
            (Some(stage_flop), 0.0, 0.0, state.slew, state.early_slew)
        };
        let setup_time = flop.map(|f| self.slow.cells[f].setup_time(slew, self.slow.clock_slew)).unwrap_or(0.0);
        let hold_time = flop.map(|f| self.fast.hold_bound(f, early_slew)).unwrap_or(0.0);

        for m in &self.modes {
            let (launch, launch_hold) = if from_source { (m.source_launch, m.source_launch_hold) } else { (m.stage_launch, m.stage_launch_hold) };
            let (capture, capture_hold) = if at_sink { (m.sink_capture, m.sink_capture_hold) } else { (m.stage_capture, m.stage_capture_hold) };
            let (setup_gain, hold_gain) = if local { (m.local_setup_gain, m.local_hold_gain) } else { (0.0, 0.0) };
            setup.push(capture - (launch + m.late * (state.arrival + gate_late) + setup_time) + setup_gain);
            hold.push(launch_hold + m.early * (state.early_arrival + gate_early) - (capture_hold + hold_time) + hold_gain);
        }
        (setup, hold, [state.arrival + gate_late, state.early_arrival + gate_early, setup_time, hold_time])
    }

    fn bound(&self) -> Bound {
        let slews = [0.0, 5.0, 10.0, 20.0, 50.0, 100.0, 200.0];
        let setup_floor = self
            .flops
            .iter()
            .copied()
            .chain(match self.sink {
                Sink::Flop { cell, .. } | Sink::Or { flop: cell, .. } => Some(cell),
                Sink::Port { .. } => None,
            })
            .flat_map(|f| slews.iter().map(move |&s| (f, s)))
            .map(|(f, s)| self.slow.cells[f].setup_time(s, self.slow.clock_slew))
            .fold(0.0, f64::min);
        let points = self.line.points();
        let mut source_ahead = vec![false; points];
        let mut sink_ahead = vec![false; points];
        for &(site, _) in &self.sites {
            match self.hang(site) {
                Anchor::Source => source_ahead[..=site].iter_mut().for_each(|f| *f = true),
                Anchor::Sink => sink_ahead[..=site].iter_mut().for_each(|f| *f = true),
                Anchor::Root => {}
            }
        }
        let per_um = self.least_delay_per_um();
        let length = self.line.length();
        let tail_late = self.line.at.iter().map(|&a| if per_um.is_finite() { per_um * (length - a).max(0.0) } else { 0.0 }).collect();
        Bound { setup_floor, tail_late, source_ahead, sink_ahead }
    }

    /// Whether a plan whose open segment started on branch `start` and has `arrival` of late
    /// delay at `point` can still meet setup somewhere ahead in every mode: at the latest
    /// capture of any kind, with the least setup time, and with the local latency where a
    /// stage point ahead or the sink shares its branch. Never false for a plan that can close.
    fn alive(&self, bound: &Bound, from_source: bool, start: Anchor, point: usize, arrival: f64) -> bool {
        let local_stage = match start {
            Anchor::Root => false,
            Anchor::Source => near(&bound.source_ahead, point),
            Anchor::Sink => near(&bound.sink_ahead, point),
        };
        let local_sink = if from_source { self.direct_anchor != Anchor::Root } else { self.common(start, self.end_hang(true, point)) != Anchor::Root };
        let tail = bound.tail_late.get(point).copied().unwrap_or(0.0);
        self.modes.iter().all(|m| {
            let launch = if from_source { m.source_launch } else { m.stage_launch };
            let gain = |local: bool| if local { m.local_setup_gain } else { 0.0 };
            // a stage flop may capture here, the sink only after the rest of the line
            let capture = (m.stage_capture + gain(local_stage)).max(m.sink_capture + gain(local_sink) - m.late * tail);
            launch + m.late * arrival + bound.setup_floor <= capture + 1e-6
        })
    }

    /// Labels of every candidate node (node 0 is the source) and of the sink.
    /// The cell of every slot of a node, and for a slot that stacks one more hold cell onto
    /// another slot of the same point, that slot and the run length it makes.
    fn slots(&self) -> (Vec<usize>, Vec<Option<(usize, usize)>>) {
        let mut elements: Vec<usize> = self.repeaters.iter().chain(self.flops.iter()).copied().collect();
        let mut stacked = vec![None; elements.len()];
        for &cell in &self.hold_cells {
            let Some(mut previous) = elements.iter().position(|&e| e == cell) else { continue };
            for run in 2..=self.hold_run {
                elements.push(cell);
                stacked.push(Some((previous, run)));
                previous = elements.len() - 1;
            }
        }
        (elements, stacked)
    }

    fn labels(&self) -> (Vec<usize>, Vec<usize>, Vec<Vec<Vec<Label>>>, Vec<Label>) {
        let (elements, stacked) = self.slots();
        let bound = self.bound();
        let last = self.line.points() - 1;
        let mut points = vec![0];
        points.extend(self.sites.iter().map(|s| s.0));
        let mut nodes: Vec<Vec<Vec<Label>>> = Vec::with_capacity(points.len());
        let modes = self.modes.len();
        nodes.push(vec![vec![Label {
            cells: 0,
            stages: 0,
            odd: false,
            from_source: true,
            start: self.source_hang(),
            state: self.launch_state(),
            worst: vec![f64::INFINITY; 2 * modes].into(),
            back: None,
        }]]);

        for (n, &(point, room)) in self.sites.iter().enumerate() {
            let node = n + 1;
            let near_sink = self.line.at[last] - self.line.at[point] <= self.hold_reach_um;
            let mut slots: Vec<Vec<Label>> = Vec::with_capacity(elements.len());
            for (slot, &cell) in elements.iter().enumerate() {
                let labels = match stacked[slot] {
                    Some((previous, run)) if near_sink && self.fits_run(cell, room, run) => self.stack(&slots[previous], node, previous, point, cell, &bound),
                    Some(_) => Vec::new(),
                    None if self.fits(cell, room) => {
                        let first_ok = self.first_within_um.map_or(true, |d| self.line.at[point] <= d);
                        self.arrive(&nodes, &points, &elements, node, point, Some(cell), first_ok, &bound)
                    }
                    None => Vec::new(),
                };
                slots.push(labels);
            }
            nodes.push(slots);
        }

        let finals = self.arrive(&nodes, &points, &elements, points.len(), last, None, self.first_within_um.is_none(), &bound);
        (elements, points, nodes, finals)
    }

    fn fits(&self, cell: usize, room: f64) -> bool {
        self.fits_run(cell, room, 1)
    }

    fn fits_run(&self, cell: usize, room: f64, run: usize) -> bool {
        self.width as f64 * run as f64 * self.slow.cells[cell].area <= room + 1e-9
    }

    /// One more hold cell after each plan of a slot at the same point, with no wire between.
    fn stack(&self, below: &[Label], node: usize, slot: usize, point: usize, cell: usize, bound: &Bound) -> Vec<Label> {
        let timing = &self.slow.cells[cell];
        let (load, fast_load) = (timing.input_cap, self.fast.cells[cell].input_cap_min);
        let mut out: Vec<Label> = Vec::new();
        let mut steps = Steps::default();
        for (index, label) in below.iter().enumerate() {
            let state = steps.drive(self, Driver::Cell(cell), &label.state, point, point, load, fast_load, timing.max_transition);
            if state.slew > self.max_slew || !state.limit_slew.is_finite() || !self.alive(bound, label.from_source, label.start, point, state.arrival) {
                continue;
            }
            out.push(Label { cells: label.cells + 1, odd: label.odd ^ timing.inverting, state, back: Some((node, slot, index)), ..label.clone() });
        }
        self.prune(out)
    }

    /// Which Liberty limit a drive breaks, with its figures.
    fn limit_reason(&self, driver: Driver, input_slew: f64, j: usize, k: usize, load: f64, load_max_transition: f64) -> String {
        let mut input_slew = input_slew;
        let (cell, extra) = match driver {
            Driver::Cell(cell) => (cell, 0.0),
            Driver::Source => match self.source {
                Source::Flop { cell } | Source::Port { driver: cell } => (cell, self.source_extra_load),
                Source::Fanout { driver, buffer, stub_c, stub_r, stub_k } => {
                    let cap = self.slow.cells[buffer].input_cap;
                    let stub = self.slow.stage_late(driver, input_slew, stub_c, stub_r, stub_r * (stub_c * (1.0 + stub_k) / 2.0 + cap), cap);
                    let timing = &self.slow.cells[driver];
                    if stub.driver_slew > timing.max_transition * self.slew_factor {
                        return format!("{} slew {:.0} ps > {:.0} ps into the fanout buffer", timing.name, stub.driver_slew, timing.max_transition * self.slew_factor);
                    }
                    input_slew = stub.load_slew;
                    (buffer, self.source_extra_load)
                }
            },
        };
        let (wire_c, wire_r, elmore) = self.line.limit(j, k, load);
        let stage = self.slow.stage_late(cell, input_slew, wire_c + extra, wire_r, elmore, load);
        let timing = &self.slow.cells[cell];
        if stage.driver_slew > timing.max_transition * self.slew_factor {
            format!("{} output slew {:.0} ps > {:.0} ps (max_transition less the margin)", timing.name, stage.driver_slew, timing.max_transition * self.slew_factor)
        } else if stage.load_slew > load_max_transition * self.slew_factor {
            format!("slew at the load {:.0} ps > {:.0} ps (max_transition less the margin)", stage.load_slew, load_max_transition * self.slew_factor)
        } else {
            format!("{} load {:.1} fF > {:.1} fF (max_capacitance less the margin)", timing.name, wire_c + extra + load, timing.max_capacitance * self.cap_factor)
        }
    }

    /// The best chain of one kind of segment when wire costs nothing: its launching register
    /// and then a run of one repeater at the capture pin, which is where hold delay is
    /// cheapest. Every launcher, repeater and run length up to `max_run` is tried, and the chain
    /// with the largest worst slack over setup and hold in every mode is kept.
    fn best_chain(&self, kind: Kind, max_run: usize, room: f64) -> Option<(Chain, Option<Chain>)> {
        let from_source = matches!(kind, Kind::Direct | Kind::First);
        let at_sink = matches!(kind, Kind::Direct | Kind::Last);
        let local = self.kind_local(kind);
        let last = self.line.points() - 1;
        let launchers: Vec<Driver> = if from_source { vec![Driver::Source] } else { self.flops.iter().map(|&f| Driver::Cell(f)).collect() };
        let captures: Vec<Option<usize>> = if at_sink { vec![None] } else { self.flops.iter().map(|&f| Some(f)).collect() };
        let load_of = |cell: Option<usize>| match cell {
            Some(c) => (self.slow.cells[c].input_cap, self.fast.cells[c].input_cap_min, self.slow.cells[c].max_transition),
            None => (self.sink_cap(), self.fast_sink_cap(), self.sink_max_transition()),
        };
        let mut best: Option<Chain> = None;
        let mut within: Option<Chain> = None;
        for &launcher in &launchers {
            for &capture in &captures {
                for &repeater in &self.repeaters {
                    let mut state = self.launch_state();
                    let mut driver = launcher;
                    let fit = (room / (self.width as f64 * self.slow.cells[repeater].area).max(1e-9)).floor();
                    for run in 0..=max_run.min(fit as usize) {
                        let (load, fast_load, max_transition) = load_of(capture);
                        let end = self.drive_timing(driver, &state, last, last, load, fast_load);
                        let (setup, hold) = self.capture(&end, from_source, at_sink, capture.unwrap_or(0), local);
                        let worst = setup.iter().chain(hold.iter()).copied().fold(f64::INFINITY, f64::min);
                        if end.slew <= max_transition {
                            let launch = match launcher {
                                Driver::Cell(c) => Some(c),
                                Driver::Source => None,
                            };
                            let chain = Chain { launch, repeater, run, late: end.arrival, early: end.early_arrival, worst };
                            let worst_hold = hold.iter().copied().fold(f64::INFINITY, f64::min);
                            if setup.iter().all(|&x| x >= 0.0) && within.as_ref().map_or(true, |w| worst_hold > w.worst) {
                                within = Some(Chain { worst: worst_hold, ..chain.clone() });
                            }
                            if best.as_ref().map_or(true, |b| worst > b.worst) {
                                best = Some(chain);
                            }
                        }
                        let (load, fast_load) = (self.slow.cells[repeater].input_cap, self.fast.cells[repeater].input_cap_min);
                        state = self.drive_timing(driver, &state, last, last, load, fast_load);
                        driver = Driver::Cell(repeater);
                    }
                }
            }
        }
        best.map(|b| (b, within))
    }

    /// The line's wire piece of the smallest RC product, coupling included.
    fn cheapest_piece(&self) -> Option<Wire> {
        (0..self.line.points().saturating_sub(1))
            .filter(|&i| self.line.at[i + 1] > self.line.at[i])
            .map(|i| self.line.late_piece(i))
            .filter(|w| w.c > 0.0)
            .min_by(|a, b| (a.r * a.c * (1.0 + a.k)).total_cmp(&(b.r * b.c * (1.0 + b.k))))
    }

    /// Least late delay per um of any repeater hop: the best repeater at its best span within
    /// the slew target, on the line's cheapest wire piece; infinite when no hop meets the target.
    fn least_delay_per_um(&self) -> f64 {
        let Some(wire) = self.cheapest_piece() else { return 0.0 };
        let step = 5.0;
        let mut per_um = f64::INFINITY;
        for &r in &self.repeaters {
            let timing = &self.slow.cells[r];
            let cap = self.repeaters.iter().map(|&x| self.slow.cells[x].input_cap).fold(f64::INFINITY, f64::min);
            let mut span = step;
            while span <= self.max_span_um + 1e-9 {
                let elmore = wire.late_elmore(span, cap);
                for s in timing.slew_points(self.max_slew) {
                    let stage = self.slow.stage_late(r, s, wire.c * span, wire.r * span, elmore, cap);
                    if stage.load_slew <= self.max_slew {
                        per_um = per_um.min(stage.delay() / span);
                    }
                }
                span += step;
            }
        }
        per_um
    }

    /// Least late delay of any chain over the whole line from the source: the source's own
    /// hop carries at least its wire's Elmore delay, and every repeater hop at least the delay per
    /// um of the best repeater at its best span within the slew target.
    fn least_line_delay(&self) -> f64 {
        let length = self.line.length();
        let Some(wire) = self.cheapest_piece() else { return 0.0 };
        let per_um = self.least_delay_per_um();
        let step = 5.0;
        let mut best = f64::INFINITY;
        let mut first: f64 = 0.0;
        while first <= length.min(self.max_span_um) + 1e-9 {
            let rest = (length - first).max(0.0);
            let late = wire.late_elmore(first, 0.0) + if rest > 0.0 { rest * per_um } else { 0.0 };
            best = best.min(late);
            first += step;
        }
        if best.is_finite() {
            best
        } else {
            0.0
        }
    }

    /// Hold need and setup allowance of every kind of segment that a plan of this wire can
    /// contain, in its worst mode, with the best chain that closes it or comes nearest.
    pub fn windows(&self) -> Vec<Window> {
        let mut out = Vec::new();
        for kind in [Kind::Direct, Kind::First, Kind::Middle, Kind::Last] {
            let staged = kind != Kind::Direct;
            if staged && (self.flops.is_empty() || self.max_stages == 0) || kind == Kind::Middle && self.max_stages < 2 {
                continue;
            }
            let from_source = matches!(kind, Kind::Direct | Kind::First);
            let at_sink = matches!(kind, Kind::Direct | Kind::Last);
            // the chain must fit the rows of one point: near the sink for a segment into it,
            // anywhere along the corridor for one into a stage flop
            let last = self.line.points() - 1;
            let near = |p: usize| !at_sink || self.line.at[last] - self.line.at[p] <= self.hold_reach_um;
            let room = self.sites.iter().filter(|s| near(s.0)).map(|s| s.1).fold(0.0, f64::max);
            // with no stage the segment carries the whole wire, which no chain at the pin has
            let wire_late = if kind == Kind::Direct { self.least_line_delay() } else { 0.0 };
            let local = self.kind_local(kind);
            let gains = |m: &ModeLimits| if local { (m.local_setup_gain, m.local_hold_gain) } else { (0.0, 0.0) };
            let with_wire = |mut chain: Chain| {
                let over = self.modes.iter().map(|m| m.late * wire_late - (m.sink_capture - m.source_launch + gains(m).0 - m.late * chain.late)).fold(f64::NEG_INFINITY, f64::max);
                if wire_late > 0.0 && over > 0.0 {
                    chain.worst = chain.worst.min(-over);
                }
                chain
            };
            let Some((chain, within)) = self.best_chain(kind, 64, room) else { continue };
            let chain = with_wire(chain);
            let free = self.best_chain(kind, 64, f64::INFINITY).map(|c| with_wire(c.0)).filter(|c| c.worst >= 0.0 && chain.worst < 0.0);
            let flop = chain.launch.filter(|_| !at_sink);
            let (setup_time, hold_time) = match (at_sink, self.sink, flop) {
                (false, _, Some(f)) => (self.slow.cells[f].setup_time(self.slow.clock_slew, self.slow.clock_slew), self.fast.cells[f].hold_time(self.fast.clock_slew, self.fast.clock_slew)),
                (true, Sink::Flop { cell, .. }, _) | (true, Sink::Or { flop: cell, .. }, _) => (self.slow.cells[cell].setup_time(self.slow.clock_slew, self.slow.clock_slew), self.fast.cells[cell].hold_time(self.fast.clock_slew, self.fast.clock_slew)),
                _ => (0.0, 0.0),
            };
            let mut worst: Option<Window> = None;
            for (mode, m) in self.modes.iter().enumerate() {
                let (launch, launch_hold) = if from_source { (m.source_launch, m.source_launch_hold) } else { (m.stage_launch, m.stage_launch_hold) };
                let (capture, capture_hold) = if at_sink { (m.sink_capture, m.sink_capture_hold) } else { (m.stage_capture, m.stage_capture_hold) };
                let window = Window {
                    kind,
                    mode,
                    need: (capture_hold + hold_time - launch_hold - gains(m).1) / m.early,
                    allow: (capture - launch - setup_time + gains(m).0) / m.late,
                    chain: chain.clone(),
                    within: within.clone(),
                    free: free.clone(),
                    room,
                    wire_late,
                };
                let margin = |w: &Window| (w.allow - w.chain.late).min(w.chain.early - w.need);
                if worst.as_ref().map_or(true, |w| margin(&window) < margin(w)) {
                    worst = Some(window);
                }
            }
            out.extend(worst);
        }
        out
    }

    /// Why no plan can close, when even the best chains of the segments it needs do not: the
    /// segment's hold need and setup allowance, the chain that comes nearest, and the latency
    /// or -min budget at which that chain would close. None when the windows leave room.
    pub fn window_reason(&self) -> Option<String> {
        let windows = self.windows();
        let of = |kind: Kind| windows.iter().find(|w| w.kind == kind);
        let open = |kind: Kind| of(kind).map_or(false, |w| w.chain.worst >= 0.0);
        if open(Kind::Direct) || (open(Kind::First) && open(Kind::Last)) {
            return None;
        }
        let failing = [Kind::Last, Kind::First, Kind::Direct].into_iter().find(|&k| of(k).map_or(false, |w| w.chain.worst < 0.0))?;
        let w = of(failing).unwrap();
        let m = &self.modes[w.mode];
        let what = match failing {
            Kind::Last => "the segment from the last stage into the sink",
            Kind::First => "the segment from the source into the first stage",
            Kind::Middle => "a segment between two stages",
            Kind::Direct => "the segment from the source straight into the sink",
        };
        let chain = &w.chain;
        let name = |c: &Chain| format!("{} and {} {} at the pin, no wire", c.launch.map_or("the source".to_string(), |f| self.slow.cells[f].name.clone()), c.run, self.slow.cells[c.repeater].name);
        let mut text = format!(
            "no window{}: {} needs at least {:.1} ps of data delay at the fast corner for hold and allows at most {:.1} ps at the slow corner for setup in mode {}, and the best chain that fits the rows ({}, {:.1} um2) is {:.1} ps late for {:.1} ps early",
            if w.free.is_some() { " within the row room" } else { "" },
            what,
            w.need,
            w.allow,
            m.name,
            name(chain),
            w.room,
            chain.late,
            chain.early
        );
        if let Some(free) = &w.free {
            let area = self.width as f64 * free.run as f64 * self.slow.cells[free.repeater].area;
            text.push_str(&format!(
                "; the chain that would close ({}) needs {:.1} um2 at one point",
                name(free),
                area
            ));
        }
        // L moves both terms through the derated clock below the common point: setup loses
        // (late - early) L over late and hold needs (late - early) L over early more
        // beside a partition pin only the local latency X lies below the common point
        let spread = m.late - m.early;
        let local = self.kind_local(failing);
        if let (Some([l, lf]), true) = (self.latency, spread > 0.0) {
            // the fast corner's latency is a fixed share of the slow one's, so hold moves
            // with that share of L
            let (below, below_fast) = if local { (l - m.local_setup_gain / spread, lf - m.local_hold_gain / spread) } else { (l, lf) };
            let share = if below > 0.0 { below_fast / below } else { 1.0 };
            let setup_limit = below + (w.allow - chain.late) * m.late / spread;
            let hold_limit = (below_fast + (chain.early - w.need) * m.early / spread) / share;
            let limit = setup_limit.min(hold_limit);
            let what = if local { "the local latency" } else { "L" };
            if limit > 0.0 {
                text.push_str(&format!(", so the segment closes only if {} is below {:.0} ps", what, limit));
            } else {
                text.push_str(&format!(", so the segment closes at no {}", if local { "local latency" } else { "L" }));
            }
        }
        if let (Some(min), Some(best), true) = (self.sink_min, &w.within, matches!(failing, Kind::Last | Kind::Direct)) {
            // hold slack moves one for one with the port's hold requirement
            let what = if self.sink_min_from_view { "hold_rising constraint" } else { "set_input_delay -min" };
            text.push_str(&format!(
                "; within the setup allowance the best chain ({}) is {:.1} ps short of hold, so the sink's {} would have to be below {:.0} ps",
                name(best),
                -best.worst,
                what,
                min + best.worst
            ));
        }
        if failing != Kind::Direct && !matches!(self.source, Source::Flop { .. }) {
            if let Some(d) = of(Kind::Direct) {
                text.push_str(&format!("; with no stage the segment needs {:.1} ps and allows {:.1} ps", d.need, d.allow));
                if d.wire_late > 0.0 {
                    text.push_str(&format!(", and its wire alone takes at least {:.1} ps", d.wire_late));
                }
            }
        }
        Some(text)
    }

    /// Why no plan closes: the farthest point that a partial plan reaches, and the limit that
    /// the best hop from there to the next point with room (or to the sink) breaks.
    pub fn diagnose(&self) -> String {
        if let Some(reason) = self.window_reason() {
            return reason;
        }
        self.hop_reason(&self.labels())
    }

    /// Minimum-cell plans, and why there is none when the list is empty, from one pass of the
    /// program.
    pub fn solve_and_explain(&self) -> (Vec<Solution>, Option<String>) {
        let labels = self.labels();
        let plans = self.solutions(&labels);
        if !plans.is_empty() {
            return (plans, None);
        }
        let reason = self.window_reason().unwrap_or_else(|| self.hop_reason(&labels));
        (plans, Some(reason))
    }

    fn hop_reason(&self, labels: &(Vec<usize>, Vec<usize>, Vec<Vec<Vec<Label>>>, Vec<Label>)) -> String {
        let (elements, points, nodes, finals) = labels;
        let (elements, points, nodes) = (elements.as_slice(), points.as_slice(), nodes.as_slice());
        if !finals.is_empty() {
            return "no chain has an even number of inversions".to_string();
        }
        let last = self.line.points() - 1;
        let reached = (0..nodes.len()).rev().find(|&n| nodes[n].iter().any(|slot| !slot.is_empty())).unwrap_or(0);
        let next = (reached + 1..nodes.len()).find(|&n| points[n] != points[reached] && elements.iter().any(|&c| self.fits(c, self.sites[n - 1].1)));
        let (to_point, loads): (usize, Vec<Option<usize>>) = match next {
            Some(n) => (points[n], elements.iter().copied().filter(|&c| self.fits(c, self.sites[n - 1].1)).map(Some).collect()),
            None => (last, vec![None]),
        };
        let from_point = points[reached];
        let span = self.line.at[to_point] - self.line.at[from_point];
        let target = if next.is_some() { "the next row room" } else { "the sink" };
        let origin = if reached == 0 { "the source".to_string() } else { format!("the last cell that closes, at {:.1} um", self.line.at[from_point]) };
        let hop = format!("{} is {:.1} um from {}", target, span, origin);
        if span > self.max_span_um {
            return format!("{}, beyond the longest wire of {:.0} um", hop, self.max_span_um);
        }
        let mut best: (u32, String) = (0, String::new());
        for (slot, labels) in nodes[reached].iter().enumerate() {
            let driver = if reached == 0 { Driver::Source } else { Driver::Cell(elements[slot]) };
            for label in labels.iter().take(2) {
                for &cell in &loads {
                    let (load, fast_load, load_max_transition) = match cell {
                        Some(c) => (self.slow.cells[c].input_cap, self.fast.cells[c].input_cap_min, self.slow.cells[c].max_transition),
                        None => (self.sink_cap(), self.fast_sink_cap(), self.sink_max_transition()),
                    };
                    let state = self.drive(driver, &label.state, from_point, to_point, load, fast_load, load_max_transition);
                    let found = if !state.limit_slew.is_finite() {
                        (1, self.limit_reason(driver, label.state.limit_slew, from_point, to_point, load, load_max_transition))
                    } else if state.slew > self.max_slew && !self.port_hop(driver) {
                        (2, format!("slew {:.0} ps > the planner's {:.0} ps", state.slew, self.max_slew))
                    } else if cell.map_or(true, |c| self.slow.cells[c].role == Role::Flop) {
                        let local = self.anchor(label.from_source, cell.is_none(), label.start, to_point) != Anchor::Root;
                        let (setup, hold) = self.capture(&state, label.from_source, cell.is_none(), cell.unwrap_or(0), local);
                        let (m, worst) = setup.iter().enumerate().min_by(|a, b| a.1.partial_cmp(b.1).unwrap()).unwrap();
                        let (mh, worst_hold) = hold.iter().enumerate().min_by(|a, b| a.1.partial_cmp(b.1).unwrap()).unwrap();
                        if *worst < 0.0 {
                            (3, format!("setup slack {:.1} ps in mode {}", worst, self.modes[m].name))
                        } else if *worst_hold < 0.0 {
                            (3, format!("hold slack {:.1} ps in mode {}", worst_hold, self.modes[mh].name))
                        } else {
                            (4, "closes, but no stage count within the search closes the rest".to_string())
                        }
                    } else {
                        (4, "closes, but no stage count within the search closes the rest".to_string())
                    };
                    if found.0 > best.0 {
                        best = found;
                    }
                }
            }
        }
        let mut text = format!("{}, {}", hop, best.1);
        // a plan of two or more stages needs a segment between two stages, whose clock paths
        // share only a partition's branch, and only where a stage point lies within its reach
        let most = nodes.iter().flatten().flatten().map(|l| l.stages).max().unwrap_or(0);
        if most < 2 && self.max_stages >= 2 {
            if let Some(w) = self.windows().into_iter().find(|w| w.kind == Kind::Middle) {
                let m = &self.modes[w.mode];
                text.push_str(&format!(
                    "; no partial plan reaches a second stage, and a segment between two stages needs at least {:.1} ps of data delay at the fast corner for hold and allows at most {:.1} ps at the slow corner for setup in mode {}",
                    w.need, w.allow, m.name
                ));
                if let Some([l, lf]) = self.latency {
                    let (gain, gain_fast) = if self.kind_local(Kind::Middle) { (m.local_setup_gain, m.local_hold_gain) } else { (0.0, 0.0) };
                    text.push_str(&format!(
                        ", of which the clock below the common point takes {:.1} ps at the slow corner and {:.1} ps at the fast corner",
                        (m.late - m.early) * l - gain,
                        (m.late - m.early) * lf - gain_fast
                    ));
                }
            }
        }
        text
    }

    /// Minimum-cell plans for every feasible stage count, fewest stages first.
    pub fn solve(&self) -> Vec<Solution> {
        self.solutions(&self.labels())
    }

    fn solutions(&self, labels: &(Vec<usize>, Vec<usize>, Vec<Vec<Vec<Label>>>, Vec<Label>)) -> Vec<Solution> {
        let (elements, points, nodes, finals) = labels;
        let mut best: Vec<Label> = Vec::new();
        for label in finals.iter().cloned() {
            if label.odd != self.invert {
                continue;
            }
            match best.iter_mut().find(|b| b.stages == label.stages) {
                Some(b) if (label.cells, -min(&label.worst)) < (b.cells, -min(&b.worst)) => *b = label,
                Some(_) => {}
                None => best.push(label),
            }
        }
        best.sort_by_key(|l| l.stages);
        // a count that costs as much as a smaller one is kept, because balanced and credit
        // plans may need an exact count
        best.iter()
            .filter_map(|label| {
                let placed = self.backtrack(nodes, points, elements, label);
                self.evaluate(&placed)
            })
            .collect()
    }

    #[allow(clippy::too_many_arguments)]
    fn arrive(&self, nodes: &[Vec<Vec<Label>>], points: &[usize], elements: &[usize], node: usize, point: usize, cell: Option<usize>, first_ok: bool, bound: &Bound) -> Vec<Label> {
        let (load, fast_load, load_max_transition) = match cell {
            Some(c) => (self.slow.cells[c].input_cap, self.fast.cells[c].input_cap_min, self.slow.cells[c].max_transition),
            None => (self.sink_cap(), self.fast_sink_cap(), self.sink_max_transition()),
        };
        let is_flop = cell.map_or(false, |c| self.slow.cells[c].role == Role::Flop);
        let modes = self.modes.len();
        let mut out: Vec<Label> = Vec::new();

        for from in (0..node).rev() {
            let from_point = points[from];
            if self.line.at[point] - self.line.at[from_point] > self.max_span_um {
                break;
            }
            if from == 0 && !first_ok {
                continue;
            }
            for (slot, labels) in nodes[from].iter().enumerate() {
                let driver = if from == 0 { Driver::Source } else { Driver::Cell(elements[slot]) };
                let mut steps = Steps::default();
                for (index, label) in labels.iter().enumerate() {
                    let state = steps.drive(self, driver, &label.state, from_point, point, load, fast_load, load_max_transition);
                    if (state.slew > self.max_slew && !self.port_hop(driver)) || !state.limit_slew.is_finite() {
                        continue;
                    }
                    // a plan whose segment can no longer meet setup anywhere ahead is dropped,
                    // or it would crowd out live plans of its stage count
                    if cell.is_some() && !is_flop && !self.alive(bound, label.from_source, label.start, point, state.arrival) {
                        continue;
                    }
                    let mut next = Label {
                        cells: label.cells,
                        stages: label.stages,
                        odd: label.odd,
                        from_source: label.from_source,
                        start: label.start,
                        state,
                        worst: label.worst.clone(),
                        back: Some((from, slot, index)),
                    };
                    match cell {
                        Some(c) => {
                            next.cells += 1;
                            next.odd ^= self.slow.cells[c].inverting;
                        }
                        None => {}
                    }
                    if is_flop || cell.is_none() {
                        let local = self.anchor(label.from_source, cell.is_none(), label.start, point) != Anchor::Root;
                        let (setup, hold) = self.capture(&state, label.from_source, cell.is_none(), cell.unwrap_or(0), local);
                        if setup.iter().chain(hold.iter()).any(|s| *s < 0.0) {
                            continue;
                        }
                        let mut worst = next.worst.to_vec();
                        for m in 0..modes {
                            worst[m] = worst[m].min(setup[m]);
                            worst[modes + m] = worst[modes + m].min(hold[m]);
                        }
                        next.worst = worst.into();
                        if is_flop {
                            next.stages += 1;
                            if next.stages > self.max_stages {
                                continue;
                            }
                            next.from_source = false;
                            next.start = self.hang(point);
                            next.state = self.launch_state();
                        }
                    }
                    out.push(next);
                }
            }
        }
        if cell.is_some() {
            return self.prune(out);
        }
        out.sort_by(|a, b| (a.cells, a.state.arrival).partial_cmp(&(b.cells, b.state.arrival)).unwrap());
        out
    }

    /// The cheapest few plans for every stage count and polarity, and the few with the latest
    /// early arrival, which short segments need to close hold.
    /// Plans dominated by a kept one are dropped on the way, which is linear in the plans because
    /// only a few are kept.
    fn prune(&self, out: Vec<Label>) -> Vec<Label> {
        let out = sorted(out, |l| (l.cells, l.state.arrival));
        // only plans of the same stage count and polarity can dominate each other
        let mut kept: Vec<Label> = Vec::new();
        let mut groups: std::collections::HashMap<(u32, bool, Anchor), Vec<usize>> = std::collections::HashMap::new();
        let mut slow: Vec<Label> = Vec::new();
        for label in out {
            let group = groups.entry((label.stages, label.odd, label.start)).or_default();
            if group.iter().any(|&k| dominates(&kept[k], &label)) {
                continue;
            }
            if group.len() < self.labels_per_node {
                group.push(kept.len());
                kept.push(label);
            } else {
                slow.push(label);
            }
        }
        // then the earliest late arrival, whose segment can run farthest, and the latest early
        // arrival, which short segments need to close hold
        let mut late: Vec<Label> = Vec::new();
        for label in sorted(slow, |l| l.state.arrival) {
            let group = groups.entry((label.stages, label.odd, label.start)).or_default();
            if group.len() >= self.labels_per_node + ARRIVAL_LABELS || group.iter().any(|&k| dominates(&kept[k], &label)) {
                late.push(label);
                continue;
            }
            group.push(kept.len());
            kept.push(label);
        }
        for label in sorted(late, |l| -l.state.early_arrival) {
            let group = groups.entry((label.stages, label.odd, label.start)).or_default();
            if group.len() >= self.labels_per_node + ARRIVAL_LABELS + self.hold_labels || group.iter().any(|&k| dominates(&kept[k], &label)) {
                continue;
            }
            group.push(kept.len());
            kept.push(label);
        }
        kept
    }

    fn backtrack(&self, nodes: &[Vec<Vec<Label>>], points: &[usize], elements: &[usize], last: &Label) -> Vec<Placed> {
        let mut placed = Vec::new();
        let mut back = last.back;
        while let Some((node, slot, index)) = back {
            if node == 0 {
                break;
            }
            placed.push(Placed { point: points[node], cell: elements[slot] });
            back = nodes[node][slot][index].back;
        }
        placed.reverse();
        placed
    }

    /// Late delay, underated, that the load of the first hop adds to a partition output's arc
    /// (the stub's load for a fanout source), or 0 when the source is a flop.
    pub fn source_load_delay(&self, placed: &[Placed]) -> f64 {
        let (point, load) = match placed.first() {
            Some(p) => (p.point, self.slow.cells[p.cell].input_cap),
            None => (self.line.points() - 1, self.sink_cap()),
        };
        let slew = self.slow.clock_slew;
        let (driver, wire_c, wire_r, elmore, load) = match self.source {
            Source::Flop { .. } => return 0.0,
            Source::Port { driver } => {
                let (wire_c, wire_r, elmore) = self.line.late(0, point, load);
                (driver, wire_c + self.source_extra_load, wire_r, elmore, load)
            }
            Source::Fanout { driver, buffer, stub_c, stub_r, stub_k } => {
                let cap = self.slow.cells[buffer].input_cap;
                (driver, stub_c, stub_r, stub_r * (stub_c * (1.0 + stub_k) / 2.0 + cap), cap)
            }
        };
        let (bare, _) = self.slow.cells[driver].late(slew, 0.0);
        self.slow.stage_late(driver, slew, wire_c, wire_r, elmore, load).cell_delay - bare * self.slow.pessimism.late
    }

    /// Timing of a given chain of cells, or None when it breaks a slew limit or has odd
    /// polarity. Slack may be negative.
    pub fn evaluate(&self, placed: &[Placed]) -> Option<Solution> {
        let mut state = self.launch_state();
        let mut driver = Driver::Source;
        let mut from_point = 0;
        let mut segment_start = 0;
        let mut from_source = true;
        let mut start = self.source_hang();
        let mut odd = false;
        let mut stages = 0;
        let mut segments = Vec::new();
        let last = self.line.points() - 1;

        let mut chain: Vec<Option<Placed>> = placed.iter().map(|p| Some(*p)).collect();
        chain.push(None);
        for item in chain {
            let (point, load, fast_load, load_max_transition) = match item {
                Some(p) => (p.point, self.slow.cells[p.cell].input_cap, self.fast.cells[p.cell].input_cap_min, self.slow.cells[p.cell].max_transition),
                None => (last, self.sink_cap(), self.fast_sink_cap(), self.sink_max_transition()),
            };
            if point < from_point || point > last || self.line.at[point] - self.line.at[from_point] > self.max_span_um {
                return None;
            }
            state = self.drive(driver, &state, from_point, point, load, fast_load, load_max_transition);
            if (state.slew > self.max_slew && !self.port_hop(driver)) || !state.limit_slew.is_finite() {
                return None;
            }
            let is_flop = item.map_or(false, |p| self.slow.cells[p.cell].role == Role::Flop);
            if is_flop || item.is_none() {
                let anchor = self.anchor(from_source, item.is_none(), start, point);
                let (setup, hold, [late, early, setup_time, hold_time]) = self.capture_figures(&state, from_source, item.is_none(), item.map_or(0, |p| p.cell), anchor != Anchor::Root);
                let capture_branch = self.end_hang(item.is_none(), point);
                segments.push(SegmentSlack { from_point: segment_start, to_point: point, setup, hold, late, early, setup_time, hold_time, anchor, capture_branch });
                state = self.launch_state();
                start = capture_branch;
                from_source = false;
                segment_start = point;
            }
            if let Some(p) = item {
                odd ^= self.slow.cells[p.cell].inverting;
                if is_flop {
                    stages += 1;
                }
                driver = Driver::Cell(p.cell);
            }
            from_point = point;
        }
        if odd != self.invert {
            return None;
        }
        Some(Solution { stages, cells: placed.len() as u32, placed: placed.to_vec(), segments })
    }
}

/// Plans kept beyond the cheapest for their earliest late arrival, in each group of a point.
const ARRIVAL_LABELS: usize = 2;

/// What a plan's open segment can still reach: the least setup time of any capture, and by
/// line point whether a stage point at or after it hangs on the source's or the sink's branch.
struct Bound {
    setup_floor: f64,
    /// least late delay from each line point to the sink
    tail_late: Vec<f64>,
    source_ahead: Vec<bool>,
    sink_ahead: Vec<bool>,
}

fn near(flags: &[bool], point: usize) -> bool {
    flags.get(point).copied().unwrap_or(false)
}

fn min(values: &[f64]) -> f64 {
    values.iter().copied().fold(f64::INFINITY, f64::min)
}

/// Plans in a stable order of their keys. Sorting keys and moving each plan once costs far less
/// than sorting the plans themselves.
fn sorted<K: PartialOrd>(labels: Vec<Label>, key: impl Fn(&Label) -> K) -> Vec<Label> {
    let mut order: Vec<(K, usize)> = labels.iter().map(key).zip(0..).collect();
    order.sort_by(|a, b| a.0.partial_cmp(&b.0).unwrap());
    let mut taken: Vec<Option<Label>> = labels.into_iter().map(Some).collect();
    order.into_iter().map(|(_, i)| taken[i].take().unwrap()).collect()
}

fn dominates(a: &Label, b: &Label) -> bool {
    a.stages == b.stages
        && a.odd == b.odd
        && a.from_source == b.from_source
        && (a.start == b.start || b.start == Anchor::Root)
        && a.cells <= b.cells
        && a.state.arrival <= b.state.arrival + 1e-9
        && a.state.slew <= b.state.slew + 1e-9
        && a.state.limit_slew <= b.state.limit_slew + 1e-9
        && a.state.early_arrival >= b.state.early_arrival - 1e-9
        && a.state.early_slew >= b.state.early_slew - 1e-9
}


#[cfg(test)]
mod tests {
    use super::*;
    use crate::delay::tests::{test_cell, test_corner};

    fn limits(period: f64) -> ModeLimits {
        limits_at(period, 200.0)
    }

    fn limits_at(period: f64, l: f64) -> ModeLimits {
        // common point at the mux, top latency l, uncertainty 20, skew 20, local latency 100
        ModeLimits {
            name: "func".into(),
            late: 1.05,
            early: 0.95,
            source_launch: 1.05 * l + 100.0,
            source_launch_hold: 0.95 * (l + 150.0 + 20.0),
            sink_capture: period - 100.0 + 0.95 * l - 20.0,
            sink_capture_hold: 1.05 * l + 20.0,
            stage_launch: 1.05 * l,
            stage_launch_hold: 0.95 * l,
            stage_capture: period + 0.95 * l - 20.0 - 20.0,
            stage_capture_hold: 1.05 * l + 10.0 + 20.0,
            local_setup_gain: 0.1 * (l - 100.0_f64.min(l)),
            local_hold_gain: 0.1 * (l - 100.0_f64.min(l)),
        }
    }

    fn straight(length: f64, step: f64) -> Line {
        let n = (length / step).round() as usize;
        Line::new(&vec![(length / n as f64, Wire::uncoupled(0.02, 0.24)); n])
    }

    fn problem<'a>(slow: &'a CornerModel, fast: &'a CornerModel, line: &'a Line, period: f64, flops: Vec<usize>) -> Problem<'a> {
        let sites = (1..line.points() - 1).map(|p| (p, 100.0)).collect();
        Problem {
            slow,
            fast,
            line,
            sites,
            width: 8,
            repeaters: vec![1, 2],
            flops,
            source: Source::Port { driver: 0 },
            sink: Sink::Port { cap: 1.0, fast_cap: 1.0, max_transition: 320.0 },
            modes: vec![limits(period)],
            max_span_um: 400.0,
            max_slew: 200.0,
            slew_factor: 0.8,
            cap_factor: 0.8,
            max_stages: 12,
            labels_per_node: 6,
            source_extra_load: 0.0,
            first_within_um: None,
            invert: false,
            hold_labels: 0,
            latency: Some([200.0, 200.0]),
            sink_min: None,
            hold_cells: vec![],
            hold_run: 0,
            hold_reach_um: 0.0,
            source_near: vec![],
            sink_near: vec![],
            source_branch: true,
            sink_branch: true,
            same_partition: false,
            direct_anchor: Anchor::Root,
            sink_min_from_view: false,
        }
    }

    #[test]
    fn source_load_delay_is_the_arc_at_the_first_load_less_the_arc_at_none() {
        // the test cells are linear in load, 1.5 ps/fF for the flop that drives the port
        // figures of the bound stage model
        let mut corner = test_corner();
        corner.pessimism.ceff = false;
        let line = straight(300.0, 10.0);
        let p = problem(&corner, &corner, &line, 600.0, vec![0]);
        let placed = [Placed { point: 12, cell: 1 }, Placed { point: 25, cell: 1 }];
        let (wire_c, _) = line.early(0, 12, 0.9);
        let expected = corner.pessimism.late * 1.5 * (wire_c + 0.9);
        assert!((p.source_load_delay(&placed) - expected).abs() < 1e-9, "{} against {}", p.source_load_delay(&placed), expected);

        // with nothing placed the wire runs to the sink pin, and a flop source adds nothing
        let (wire_c, _) = line.early(0, line.points() - 1, 1.0);
        assert!((p.source_load_delay(&[]) - 1.5 * (wire_c + 1.0)).abs() < 1e-9);
        let flop = Problem { source: Source::Flop { cell: 0 }, ..p.clone() };
        assert_eq!(flop.source_load_delay(&placed), 0.0);
    }

    #[test]
    fn a_chain_evaluated_at_slow_for_hold_arrives_later_than_at_fast() {
        // the fast cells are a third quicker; the same chain timed for hold with the slow cells
        // and the slow terms gives the later earliest arrival that the slow budget is made of
        let slow = test_corner();
        let mut fast = test_corner();
        for cell in &mut fast.cells {
            *cell = match cell.role {
                Role::Flop => test_cell(&cell.name, cell.role, false, 30.0, 1.0, cell.input_cap),
                _ => test_cell(&cell.name, cell.role, cell.inverting, 12.0, 0.8, cell.input_cap),
            };
        }
        let line = straight(1500.0, 20.0);
        let p = problem(&slow, &fast, &line, 600.0, vec![0]);
        let plan = p.solve().into_iter().find(|s| s.stages >= 1).expect("a staged plan");
        let bare = |mut m: ModeLimits| {
            m.sink_capture_hold = 1.05 * 200.0 + 20.0;
            m.stage_capture_hold = 1.05 * 200.0 + 20.0;
            m
        };
        let at_fast = Problem { modes: vec![bare(limits(600.0))], ..p.clone() };
        let at_slow = Problem { fast: &slow, modes: vec![bare(limits(600.0))], ..p.clone() };
        let (fast_timed, slow_timed) = (at_fast.evaluate(&plan.placed).unwrap(), at_slow.evaluate(&plan.placed).unwrap());
        let last = |s: &Solution| s.segments.last().unwrap().clone();
        assert!(last(&slow_timed).early > last(&fast_timed).early, "{:?} against {:?}", last(&slow_timed), last(&fast_timed));
        assert!(last(&slow_timed).hold[0] > last(&fast_timed).hold[0]);
        // setup does not see the hold corner
        assert_eq!(last(&slow_timed).setup, last(&fast_timed).setup);
    }

    #[test]
    fn elmore_prefix_sums_match_direct_sum() {
        let pieces = vec![(10.0, Wire::uncoupled(0.02, 0.2)), (20.0, Wire::uncoupled(0.05, 0.1)), (5.0, Wire::uncoupled(0.01, 0.3))];
        let line = Line::new(&pieces);
        let load = 2.0;
        let mut direct = 0.0;
        for i in 0..3 {
            let downstream: f64 = pieces[i + 1..].iter().map(|(l, w)| l * w.c).sum::<f64>() + load;
            let (l, w) = pieces[i];
            direct += l * w.r * (l * w.c / 2.0 + downstream);
        }
        let (c, elmore) = line.early(0, 3, load);
        assert!((elmore - direct).abs() < 1e-9 && (c - 5.5).abs() < 1e-9);
        let (_, part) = line.early(1, 2, 0.0);
        assert!((part - 20.0 * 0.05 * 20.0 * 0.1 / 2.0).abs() < 1e-9);
    }

    #[test]
    fn late_span_puts_its_largest_coupling_share_at_the_far_end() {
        let late = vec![(10.0, Wire { r: 0.02, c: 0.2, k: 0.5 }), (0.0, Wire { r: 0.05, c: 0.1, k: 0.9 }), (20.0, Wire { r: 0.05, c: 0.1, k: 0.8 })];
        let early = vec![(10.0, Wire::uncoupled(0.01, 0.2)), (0.0, Wire::uncoupled(0.01, 0.2)), (20.0, Wire::uncoupled(0.01, 0.2))];
        let line = Line::corridor(&late, &early, None, 1.5);
        let load = 2.0;

        // first piece alone, stretched to 15 um, k 0.5
        let (r, c) = (1.5 * 10.0 * 0.02, 1.5 * 10.0 * 0.2);
        let d_w = r * c / 2.0;
        let (wire_c, _, delay) = line.late(0, 1, load);
        assert!((wire_c - c).abs() < 1e-9 && (delay - (d_w + 0.5 * (r * c - d_w) + r * load)).abs() < 1e-9);

        // both pieces take the larger k of 0.8, and the piece of no length adds none
        let (r1, c1, r2, c2) = (0.3, 3.0, 1.5 * 20.0 * 0.05, 1.5 * 20.0 * 0.1);
        let d_w = r1 * (c1 / 2.0 + c2) + r2 * c2 / 2.0;
        let (r, c) = (r1 + r2, c1 + c2);
        let (_, _, delay) = line.late(0, 3, load);
        assert!((delay - (d_w + 0.8 * (r * c - d_w) + r * load)).abs() < 1e-9, "{}", delay);

        // the early wire keeps its own pieces, distributed and unstretched
        let (_, early_delay) = line.early(0, 3, 0.0);
        assert!((early_delay - 30.0 * 0.01 * 30.0 * 0.2 / 2.0).abs() < 1e-9);
    }

    #[test]
    fn short_link_needs_nothing_and_long_link_gets_stages() {
        let corner = test_corner();
        let short = straight(100.0, 10.0);
        let p = problem(&corner, &corner, &short, 600.0, vec![0]);
        let plans = p.solve();
        assert_eq!(plans[0].cells, 0);
        assert_eq!(plans[0].stages, 0);

        let long = straight(3000.0, 20.0);
        let p = problem(&corner, &corner, &long, 600.0, vec![0]);
        let plans = p.solve();
        assert!(!plans.is_empty());
        assert!(plans[0].stages >= 1, "{:?}", plans[0]);
        for plan in &plans {
            assert!(plan.worst_setup(0) >= 0.0 && plan.worst_hold(0) >= 0.0);
            let again = p.evaluate(&plan.placed).unwrap();
            assert_eq!(&again, plan);
        }
    }

    #[test]
    fn inverting_flops_come_in_pairs_or_with_an_inverter() {
        let mut corner = test_corner();
        corner.cells[0].inverting = true;
        let long = straight(3000.0, 20.0);
        let p = problem(&corner, &corner, &long, 600.0, vec![0]);
        for plan in p.solve() {
            let inversions = plan.placed.iter().filter(|e| corner.cells[e.cell].inverting).count();
            assert_eq!(inversions % 2, 0, "{:?}", plan);
        }
    }

    #[test]
    fn no_room_leaves_no_plan() {
        let corner = test_corner();
        let long = straight(3000.0, 20.0);
        let mut p = problem(&corner, &corner, &long, 600.0, vec![0]);
        // a bus of 8 bits needs 8 x 0.3 um2 at a point
        p.sites.iter_mut().for_each(|s| s.1 = 2.0);
        assert!(p.solve().is_empty());
    }

    // wire capacitance and longest slew that each driver of a plan sees, by the test RC
    fn drives(p: &Problem, plan: &Solution) -> Vec<(f64, f64)> {
        let mut ends: Vec<usize> = vec![0];
        ends.extend(plan.placed.iter().map(|e| e.point));
        ends.push(p.line.points() - 1);
        ends.windows(2).map(|w| (p.line.early(w[0], w[1], 0.0).0, p.line.at[w[1]] - p.line.at[w[0]])).collect()
    }

    #[test]
    fn every_driver_meets_its_capacitance_limit_with_the_margin() {
        let mut corner = test_corner();
        let long = straight(3000.0, 20.0);
        let free = problem(&corner, &corner, &long, 600.0, vec![0]).solve();
        for cell in corner.cells.iter_mut() {
            cell.max_capacitance = 30.0;
        }
        let p = problem(&corner, &corner, &long, 600.0, vec![0]);
        let plans = p.solve();
        assert!(!plans.is_empty());
        for plan in &plans {
            for (k, (wire_c, _)) in drives(&p, plan).into_iter().enumerate() {
                let load = plan.placed.get(k).map_or(1.0, |e| corner.cells[e.cell].input_cap);
                assert!(wire_c + load <= 0.8 * 30.0 + 1e-9, "driver {} sees {} fF", k, wire_c + load);
            }
        }
        assert!(plans[0].cells > free[0].cells, "{} {}", plans[0].cells, free[0].cells);
    }

    #[test]
    fn slew_limit_takes_the_margin_off_max_transition() {
        let mut corner = test_corner();
        let long = straight(3000.0, 20.0);
        for cell in corner.cells.iter_mut() {
            cell.max_transition = 100.0;
        }
        let mut p = problem(&corner, &corner, &long, 600.0, vec![0]);
        p.slew_factor = 0.5;
        let plans = p.solve();
        assert!(!plans.is_empty());
        // the chain's far-end slews stay within half of max_transition
        let line = &long;
        for plan in &plans {
            let mut slew = corner.clock_slew;
            let mut driver = 0;
            let mut from = 0;
            for e in &plan.placed {
                let (c, elmore) = line.early(from, e.point, corner.cells[e.cell].input_cap);
                let stage = corner.stage_late(driver, slew, c, 0.0, elmore, corner.cells[e.cell].input_cap);
                assert!(stage.load_slew <= 50.0 + 1e-9 && stage.driver_slew <= 50.0 + 1e-9, "{:?}", stage);
                slew = if corner.cells[e.cell].role == Role::Flop { corner.clock_slew } else { stage.load_slew };
                driver = e.cell;
                from = e.point;
            }
        }
    }

    #[test]
    fn no_wire_is_longer_than_the_longest_allowed() {
        let corner = test_corner();
        let long = straight(3000.0, 20.0);
        let mut p = problem(&corner, &corner, &long, 600.0, vec![0]);
        p.max_span_um = 60.0;
        let plans = p.solve();
        assert!(!plans.is_empty());
        for plan in &plans {
            assert!(drives(&p, plan).iter().all(|(_, length)| *length <= 60.0 + 1e-9), "{:?}", drives(&p, plan));
        }
        let mut placed = plans[0].placed.clone();
        placed.remove(0);
        assert!(p.evaluate(&placed).is_none());
    }

    #[test]
    fn reason_names_the_hop_and_the_limit_it_breaks() {
        // rows only far from the source, and a driver that cannot reach them within its slew limit
        let mut corner = test_corner();
        corner.cells.push(test_cell("PORT", Role::Port, false, 40.0, 8.0, 0.0));
        let long = straight(600.0, 20.0);
        let mut p = problem(&corner, &corner, &long, 900.0, vec![0]);
        p.source = Source::Port { driver: 3 };
        p.sites.retain(|s| long.at[s.0] >= 200.0);
        assert!(p.solve().is_empty());
        let why = p.diagnose();
        assert!(why.starts_with("the next row room is 200.0 um from the source"), "{}", why);
        assert!(why.contains("PORT output slew") && why.contains("max_transition"), "{}", why);
    }

    #[test]
    fn hold_need_beyond_any_chain_is_named_as_no_window() {
        let corner = test_corner();
        let long = straight(600.0, 20.0);
        let p = problem(&corner, &corner, &long, 900.0, vec![0]);
        assert!(p.window_reason().is_none());
        assert!(!p.solve().is_empty());

        // hold at the sink wants more early delay than 64 repeaters give, while setup stays loose
        let mut p = problem(&corner, &corner, &long, 900.0, vec![0]);
        p.modes[0].sink_capture_hold += 3000.0;
        p.sink_min = Some(200.0);
        let (plans, reason) = p.solve_and_explain();
        assert!(plans.is_empty());
        let reason = reason.unwrap();
        assert!(reason.starts_with("no window: the segment from the last stage into the sink needs at least"), "{}", reason);
        assert!(reason.contains("set_input_delay -min would have to be below"), "{}", reason);
        let window = p.windows().into_iter().find(|w| w.kind == Kind::Last).unwrap();
        assert!(window.need > 3000.0 && window.chain.early < window.need, "{:?}", window);
    }

    #[test]
    fn hold_delay_is_stacked_next_to_the_sink() {
        // one point 30 um before the sink, and hold at the sink wants far more than a stage
        // flop and a wire give
        let corner = test_corner();
        let line = straight(200.0, 10.0);
        let mut p = problem(&corner, &corner, &line, 2000.0, vec![0]);
        p.sites = vec![(10, 100.0), (17, 100.0)];
        p.modes[0].sink_capture_hold += 250.0;
        p.hold_cells = vec![1];
        p.hold_reach_um = 60.0;
        assert!(p.solve().is_empty());
        p.hold_run = 24;
        let (plans, why) = p.solve_and_explain();
        assert!(!plans.is_empty(), "{:?}", why);
        let run = plans[0].placed.iter().filter(|e| e.point == 17 && e.cell == 1).count();
        assert!(run > 1 && plans[0].worst_hold(0) >= 0.0, "{:?}", plans[0]);
        assert_eq!(p.evaluate(&plans[0].placed).unwrap(), plans[0]);
    }

    #[test]
    fn partition_end_segments_take_the_local_latency() {
        // figures of the bound stage model
        let mut corner = test_corner();
        corner.pessimism.ceff = false;
        let line = straight(1600.0, 20.0);
        let mut p = problem(&corner, &corner, &line, 700.0, vec![0]);
        p.modes = vec![limits_at(700.0, 1500.0)];
        p.max_stages = 6;
        assert!(p.solve().is_empty(), "the whole latency below the mux must leave this wire open");

        let length = line.length();
        p.source_near = line.at.iter().map(|&a| a <= 100.0).collect();
        p.sink_near = line.at.iter().map(|&a| length - a <= 100.0).collect();
        let plans = p.solve();
        assert!(!plans.is_empty(), "{:?}", p.solve_and_explain().1);
        let hang = |point: usize| {
            if p.sink_near[point] {
                Anchor::Sink
            } else if p.source_near[point] {
                Anchor::Source
            } else {
                Anchor::Root
            }
        };
        for plan in &plans {
            assert_eq!(p.evaluate(&plan.placed).as_ref(), Some(plan));
            let last = plan.segments.len() - 1;
            for (k, seg) in plan.segments.iter().enumerate() {
                let start = if k == 0 { Anchor::Source } else { hang(seg.from_point) };
                let end = if k == last { Anchor::Sink } else { hang(seg.to_point) };
                let expected = if start == end { start } else { Anchor::Root };
                assert_eq!(seg.anchor, expected, "segment {} of {:?}", k, plan);
                assert_eq!(seg.capture_branch, end, "segment {} of {:?}", k, plan);
            }
            assert!(plan.segments.iter().any(|s| s.anchor != Anchor::Root));
        }
    }

    #[test]
    fn a_flop_hangs_on_the_sink_branch_first_and_segments_share_a_branch_only_within_one() {
        let corner = test_corner();
        let line = straight(100.0, 10.0);
        let mut p = problem(&corner, &corner, &line, 900.0, vec![0]);
        p.source_near = line.at.iter().map(|&a| a <= 50.0).collect();
        p.sink_near = line.at.iter().map(|&a| a >= 30.0).collect();
        let anchors = |p: &Problem, placed: &[Placed]| -> Vec<Anchor> { p.evaluate(placed).unwrap().segments.iter().map(|s| s.anchor).collect() };
        // a single flop within both reaches hangs on the sink's branch
        let one = [Placed { point: 4, cell: 0 }];
        assert_eq!(anchors(&p, &one), vec![Anchor::Root, Anchor::Sink]);
        let plan = p.evaluate(&one).unwrap();
        assert_eq!((plan.segments[0].capture_branch, plan.segments[1].capture_branch), (Anchor::Sink, Anchor::Sink));
        // flops on the sink's branch share it with the sink, and one within the source's reach
        // alone hangs on the source's
        let three = [Placed { point: 2, cell: 0 }, Placed { point: 5, cell: 0 }, Placed { point: 8, cell: 0 }];
        assert_eq!(anchors(&p, &three), vec![Anchor::Source, Anchor::Root, Anchor::Sink, Anchor::Sink]);
        // a flop beyond both reaches hangs below the stage clock's source
        p.sink_near = line.at.iter().map(|&a| a >= 80.0).collect();
        let gap = [Placed { point: 3, cell: 0 }, Placed { point: 6, cell: 0 }, Placed { point: 9, cell: 0 }];
        assert_eq!(anchors(&p, &gap), vec![Anchor::Source, Anchor::Root, Anchor::Root, Anchor::Sink]);
        // a source that is no partition port has no branch
        p.source_branch = false;
        assert_eq!(anchors(&p, &gap), vec![Anchor::Root, Anchor::Root, Anchor::Root, Anchor::Sink]);

        // both ends on one partition: a flop within either reach shares that branch
        p.source_branch = true;
        p.same_partition = true;
        assert_eq!(anchors(&p, &gap), vec![Anchor::Source, Anchor::Root, Anchor::Root, Anchor::Sink]);
        assert_eq!(anchors(&p, &one), vec![Anchor::Source, Anchor::Source]);
    }

    #[test]
    fn tighter_period_needs_more_stages() {
        let corner = test_corner();
        let long = straight(3000.0, 20.0);
        let slow = problem(&corner, &corner, &long, 900.0, vec![0]).solve();
        let fast = problem(&corner, &corner, &long, 500.0, vec![0]).solve();
        assert!(fast[0].stages > slow[0].stages, "{} {}", fast[0].stages, slow[0].stages);
    }
}
