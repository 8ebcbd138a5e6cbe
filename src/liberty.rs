use crate::model::{
    ArcKind, CellClass, Error, LibCell, LibPin, Library, PinDirection, Result, Sense, Table, TimingArc,
};
use crate::sdc::glob_match;
use crate::text::read_text;
use std::collections::HashMap;

#[derive(Clone, Debug, PartialEq)]
enum Item {
    Simple { name: String, value: String, line: usize },
    Complex { name: String, args: Vec<String>, line: usize },
    Group(Group),
}

#[derive(Clone, Debug, PartialEq)]
struct Group {
    kind: String,
    args: Vec<String>,
    items: Vec<Item>,
    line: usize,
}

impl Group {
    fn simple(&self, name: &str) -> Option<&str> {
        self.items.iter().rev().find_map(|i| match i {
            Item::Simple { name: n, value, .. } if n == name => Some(value.as_str()),
            _ => None,
        })
    }

    fn complex(&self, name: &str) -> Option<&Vec<String>> {
        self.items.iter().rev().find_map(|i| match i {
            Item::Complex { name: n, args, .. } if n == name => Some(args),
            _ => None,
        })
    }

    fn groups<'a>(&'a self, kind: &'a str) -> impl Iterator<Item = &'a Group> + 'a {
        self.items.iter().filter_map(move |i| match i {
            Item::Group(g) if g.kind == kind => Some(g),
            _ => None,
        })
    }
}

#[derive(Clone, Debug, PartialEq)]
enum Tok {
    Word(String),
    Str(String),
    Punct(char),
}

fn tokenize(file: &str, text: &str) -> Result<Vec<(Tok, usize)>> {
    let bytes = text.as_bytes();
    let mut out = Vec::new();
    let mut i = 0;
    let mut line = 1;
    while i < bytes.len() {
        let c = bytes[i];
        match c {
            b'\n' => {
                line += 1;
                i += 1;
            }
            b'\\' if i + 1 < bytes.len() && (bytes[i + 1] == b'\n' || bytes[i + 1] == b'\r') => {
                i += 1;
            }
            c if c.is_ascii_whitespace() => i += 1,
            b'/' if i + 1 < bytes.len() && bytes[i + 1] == b'*' => {
                let start = line;
                i += 2;
                loop {
                    if i + 1 >= bytes.len() {
                        return Err(Error::at(file, start, "comment is not closed"));
                    }
                    if bytes[i] == b'*' && bytes[i + 1] == b'/' {
                        i += 2;
                        break;
                    }
                    if bytes[i] == b'\n' {
                        line += 1;
                    }
                    i += 1;
                }
            }
            b'/' if i + 1 < bytes.len() && bytes[i + 1] == b'/' => {
                while i < bytes.len() && bytes[i] != b'\n' {
                    i += 1;
                }
            }
            b'"' => {
                let start = line;
                i += 1;
                let mut s = Vec::new();
                loop {
                    if i >= bytes.len() {
                        return Err(Error::at(file, start, "string is not closed"));
                    }
                    match bytes[i] {
                        b'"' => {
                            i += 1;
                            break;
                        }
                        b'\\' if i + 1 < bytes.len() && (bytes[i + 1] == b'\n' || bytes[i + 1] == b'\r') => {
                            i += 1;
                        }
                        b'\n' => {
                            line += 1;
                            i += 1;
                        }
                        b => {
                            s.push(b);
                            i += 1;
                        }
                    }
                }
                out.push((Tok::Str(String::from_utf8_lossy(&s).into_owned()), start));
            }
            b':' | b';' | b'(' | b')' | b'{' | b'}' | b',' => {
                out.push((Tok::Punct(c as char), line));
                i += 1;
            }
            _ => {
                let start = i;
                while i < bytes.len() {
                    let b = bytes[i];
                    if b.is_ascii_whitespace() || b":;(){},\"".contains(&b) {
                        break;
                    }
                    i += 1;
                }
                out.push((Tok::Word(text[start..i].to_string()), line));
            }
        }
    }
    Ok(out)
}

struct Parser<'a> {
    file: &'a str,
    tokens: Vec<(Tok, usize)>,
    pos: usize,
}

impl<'a> Parser<'a> {
    fn line(&self) -> usize {
        self.tokens.get(self.pos).or(self.tokens.last()).map(|t| t.1).unwrap_or(0)
    }

    fn error(&self, message: impl Into<String>) -> Error {
        Error::at(self.file, self.line(), message)
    }

    fn next(&mut self) -> Result<Tok> {
        let t = self.tokens.get(self.pos).map(|t| t.0.clone()).ok_or_else(|| self.error("unexpected end of file"))?;
        self.pos += 1;
        Ok(t)
    }

    fn peek(&self) -> Option<&Tok> {
        self.tokens.get(self.pos).map(|t| &t.0)
    }

    fn word(&mut self) -> Result<String> {
        match self.next()? {
            Tok::Word(w) | Tok::Str(w) => Ok(w),
            Tok::Punct(c) => Err(Error::at(self.file, self.tokens[self.pos - 1].1, format!("unexpected '{}'", c))),
        }
    }

    /// `name ( args ) { ... }`, `name ( args ) ;`, or `name : value ;`
    fn item(&mut self) -> Result<Item> {
        let line = self.line();
        let name = self.word()?;
        match self.next()? {
            Tok::Punct(':') => {
                let mut value = String::new();
                loop {
                    match self.next()? {
                        Tok::Punct(';') => break,
                        Tok::Word(w) | Tok::Str(w) => {
                            if !value.is_empty() {
                                value.push(' ');
                            }
                            value.push_str(&w);
                        }
                        Tok::Punct(c) => value.push(c),
                    }
                    // some libraries leave out the semicolon at the end of a line
                    if self.tokens.get(self.pos).map(|t| t.1) != Some(line) {
                        break;
                    }
                }
                Ok(Item::Simple { name, value, line })
            }
            Tok::Punct('(') => {
                let mut args = Vec::new();
                let mut current = String::new();
                loop {
                    match self.next()? {
                        Tok::Punct(')') => break,
                        Tok::Punct(',') => args.push(std::mem::take(&mut current)),
                        Tok::Word(w) | Tok::Str(w) => {
                            if !current.is_empty() {
                                current.push(' ');
                            }
                            current.push_str(&w);
                        }
                        Tok::Punct(c) => return Err(self.error(format!("unexpected '{}' in arguments", c))),
                    }
                }
                if !current.is_empty() || !args.is_empty() {
                    args.push(current);
                }
                match self.peek() {
                    Some(Tok::Punct('{')) => {
                        self.pos += 1;
                        let mut items = Vec::new();
                        loop {
                            match self.peek() {
                                Some(Tok::Punct('}')) => {
                                    self.pos += 1;
                                    break;
                                }
                                Some(Tok::Punct(';')) => self.pos += 1,
                                None => return Err(Error::at(self.file, line, format!("group {} is not closed", name))),
                                _ => items.push(self.item()?),
                            }
                        }
                        Ok(Item::Group(Group { kind: name, args, items, line }))
                    }
                    Some(Tok::Punct(';')) => {
                        self.pos += 1;
                        Ok(Item::Complex { name, args, line })
                    }
                    _ => Ok(Item::Complex { name, args, line }),
                }
            }
            Tok::Punct(c) => Err(Error::at(self.file, line, format!("expected ':' or '(' after {}, found '{}'", name, c))),
            Tok::Word(w) | Tok::Str(w) => {
                Err(Error::at(self.file, line, format!("expected ':' or '(' after {}, found '{}'", name, w)))
            }
        }
    }
}

struct Units {
    time: f64,
    capacitance: f64,
}

fn unit_factor(file: &str, line: usize, text: &str, units: &[(&str, f64)]) -> Result<f64> {
    let t = text.trim().to_ascii_lowercase();
    let split = t.find(|c: char| c.is_ascii_alphabetic()).unwrap_or(t.len());
    let (number, unit) = t.split_at(split);
    let number: f64 = if number.trim().is_empty() { 1.0 } else { number.trim().parse().map_err(|_| Error::at(file, line, format!("bad unit '{}'", text)))? };
    units
        .iter()
        .find(|(name, _)| *name == unit.trim())
        .map(|(_, f)| number * f)
        .ok_or_else(|| Error::at(file, line, format!("unsupported unit '{}'", text)))
}

#[derive(Clone, Debug)]
struct Template {
    variables: Vec<String>,
    indices: Vec<Vec<f64>>,
}

fn numbers(file: &str, line: usize, text: &str) -> Result<Vec<f64>> {
    text.split(|c: char| c == ',' || c.is_whitespace())
        .filter(|s| !s.is_empty())
        .map(|s| s.parse::<f64>().map_err(|_| Error::at(file, line, format!("bad number '{}'", s))))
        .collect()
}

fn item_line(group: &Group, name: &str) -> usize {
    group
        .items
        .iter()
        .find_map(|i| match i {
            Item::Complex { name: n, line, .. } | Item::Simple { name: n, line, .. } if n == name => Some(*line),
            _ => None,
        })
        .unwrap_or(group.line)
}

/// Builds a normalized table. `x_variable` names the Liberty variable that goes on the x axis.
fn table(
    file: &str,
    group: &Group,
    templates: &HashMap<String, Template>,
    x_variables: &[&str],
    units: &Units,
) -> Result<Table> {
    let template_name = group.args.first().cloned().unwrap_or_default();
    let values_line = item_line(group, "values");
    let raw_values = group
        .complex("values")
        .ok_or_else(|| Error::at(file, group.line, format!("table {} has no values", group.kind)))?;
    let rows: Vec<Vec<f64>> =
        raw_values.iter().map(|r| numbers(file, values_line, r)).collect::<Result<Vec<_>>>()?;
    if template_name == "scalar" {
        return Ok(Table::scalar(rows.first().and_then(|r| r.first()).copied().unwrap_or(0.0) * units.time));
    }
    let template = templates
        .get(&template_name)
        .ok_or_else(|| Error::at(file, group.line, format!("unknown lu_table_template '{}'", template_name)))?;
    let mut indices = template.indices.clone();
    for (k, name) in ["index_1", "index_2"].iter().enumerate() {
        if let Some(args) = group.complex(name) {
            let v = numbers(file, item_line(group, name), &args.join(","))?;
            if indices.len() <= k {
                indices.resize(k + 1, Vec::new());
            }
            indices[k] = v;
        }
    }
    let scale = |variable: &str| -> f64 {
        if variable.contains("capacitance") {
            units.capacitance
        } else {
            units.time
        }
    };
    let count = template.variables.len().min(indices.len());
    let mut axes: Vec<(bool, Vec<f64>)> = (0..count)
        .map(|k| {
            let variable = template.variables[k].as_str();
            (x_variables.contains(&variable), indices[k].iter().map(|v| v * scale(variable)).collect())
        })
        .collect();
    let flat: Vec<f64> = rows.iter().flatten().map(|v| v * units.time).collect();
    let bad = || Error::at(file, values_line, format!("table {} does not match its template size", group.kind));
    match axes.len() {
        0 => Ok(Table::scalar(*flat.first().ok_or_else(bad)?)),
        1 => {
            let (is_x, axis) = axes.remove(0);
            if flat.len() != axis.len() {
                return Err(bad());
            }
            if is_x {
                Ok(Table { x: axis, y: vec![0.0], values: flat.iter().map(|v| vec![*v]).collect() })
            } else {
                Ok(Table { x: vec![0.0], y: axis, values: vec![flat] })
            }
        }
        _ => {
            let (first_is_x, first) = axes[0].clone();
            let (_, second) = axes[1].clone();
            if flat.len() != first.len() * second.len() {
                return Err(bad());
            }
            let grid: Vec<Vec<f64>> = flat.chunks(second.len()).map(|c| c.to_vec()).collect();
            if first_is_x || !axes[1].0 {
                Ok(Table { x: first, y: second, values: grid })
            } else {
                let values = (0..second.len()).map(|j| (0..first.len()).map(|i| grid[i][j]).collect()).collect();
                Ok(Table { x: second, y: first, values })
            }
        }
    }
}

fn strip(text: &str) -> String {
    text.chars().filter(|c| !c.is_whitespace()).collect()
}

fn strip_parens(mut text: &str) -> &str {
    while text.starts_with('(') && text.ends_with(')') {
        text = &text[1..text.len() - 1];
    }
    text
}

fn classify(cell: &Group, pins: &[LibPin]) -> CellClass {
    let inputs: Vec<&LibPin> = pins.iter().filter(|p| p.direction == PinDirection::Input).collect();
    let outputs: Vec<&LibPin> = pins.iter().filter(|p| p.direction == PinDirection::Output).collect();
    if outputs.len() != 1 {
        return CellClass::Other;
    }
    let output = outputs[0];
    let function = output.function.as_deref().map(strip).unwrap_or_default();
    let function = strip_parens(&function).to_string();

    // flops
    let ffs: Vec<&Group> = cell.groups("ff").collect();
    if ffs.len() == 1 {
        let ff = ffs[0];
        if ff.simple("clear").is_some() || ff.simple("preset").is_some() || inputs.len() != 2 {
            return CellClass::Other;
        }
        let clocked_on = strip(ff.simple("clocked_on").unwrap_or(""));
        let next_state = strip(ff.simple("next_state").unwrap_or(""));
        let Some(clock) = inputs.iter().find(|p| p.name == clocked_on) else { return CellClass::Other };
        let Some(data) = inputs.iter().find(|p| p.name != clock.name) else { return CellClass::Other };
        let data_inverted = if next_state == data.name {
            false
        } else if next_state == format!("!{}", data.name) || next_state == format!("{}'", data.name) {
            true
        } else {
            return CellClass::Other;
        };
        let state: Vec<String> = ff.args.iter().map(|a| a.trim().to_string()).collect();
        let (negated, variable) = match function.strip_prefix('!') {
            Some(v) => (true, v.to_string()),
            None => match function.strip_suffix('\'') {
                Some(v) => (true, v.to_string()),
                None => (false, function.clone()),
            },
        };
        let uses_inverse = if state.first() == Some(&variable) {
            false
        } else if state.get(1) == Some(&variable) {
            true
        } else {
            return CellClass::Other;
        };
        return CellClass::Flop {
            clock: clock.name.clone(),
            data: data.name.clone(),
            output: output.name.clone(),
            inverting: data_inverted ^ negated ^ uses_inverse,
        };
    }
    if cell.groups("latch").next().is_some() || cell.groups("statetable").next().is_some() || !ffs.is_empty() {
        return CellClass::Other;
    }

    // combinational
    if inputs.len() == 1 {
        let a = &inputs[0].name;
        if function == *a {
            return CellClass::Buffer { input: a.clone(), output: output.name.clone() };
        }
        if function == format!("!{}", a) || function == format!("{}'", a) || function == format!("!({})", a) {
            return CellClass::Inverter { input: a.clone(), output: output.name.clone() };
        }
        return CellClass::Other;
    }
    if inputs.len() >= 2 {
        let flat: String = function.chars().filter(|c| *c != '(' && *c != ')').collect();
        let terms: Vec<&str> = flat.split(['|', '+']).collect();
        let mut names: Vec<&str> = inputs.iter().map(|p| p.name.as_str()).collect();
        let mut sorted_terms = terms.clone();
        names.sort();
        sorted_terms.sort();
        if names == sorted_terms {
            return CellClass::Or { inputs: names.iter().map(|s| s.to_string()).collect(), output: output.name.clone() };
        }
    }
    CellClass::Other
}

/// Reads the Liberty files of one corner into a library in ps, fF and kOhm. Cells matching a
/// `dont_use` pattern, or marked dont_use, are kept but flagged.
pub fn read_files(paths: &[String], dont_use: &[String]) -> Result<Library> {
    let mut library = Library::default();
    for path in paths {
        let text = read_text(path)?;
        read_str_into(&mut library, path, &text, dont_use)?;
        library.files.push(path.clone());
    }
    Ok(library)
}

pub fn read_str_into(library: &mut Library, file: &str, text: &str, dont_use: &[String]) -> Result<()> {
    let tokens = tokenize(file, text)?;
    let mut parser = Parser { file, tokens, pos: 0 };
    let root = match parser.item()? {
        Item::Group(g) if g.kind == "library" => g,
        _ => return Err(Error::at(file, 1, "expected a library group")),
    };
    let time = match root.simple("time_unit") {
        Some(t) => unit_factor(file, item_line(&root, "time_unit"), t, &[("ps", 1.0), ("ns", 1000.0), ("fs", 0.001)])?,
        None => 1000.0,
    };
    let capacitance = match root.complex("capacitive_load_unit") {
        Some(args) if args.len() == 2 => {
            let n: f64 = args[0].trim().parse().map_err(|_| Error::at(file, root.line, "bad capacitive_load_unit"))?;
            n * unit_factor(file, item_line(&root, "capacitive_load_unit"), args[1].trim(), &[("ff", 1.0), ("pf", 1000.0)])?
        }
        Some(_) => return Err(Error::at(file, item_line(&root, "capacitive_load_unit"), "bad capacitive_load_unit")),
        None => 1000.0,
    };
    if let Some(r) = root.simple("pulling_resistance_unit") {
        unit_factor(file, item_line(&root, "pulling_resistance_unit"), r, &[("kohm", 1.0), ("ohm", 0.001)])?;
    }
    let units = Units { time, capacitance };
    let mut templates = HashMap::new();
    for t in root.groups("lu_table_template") {
        let name = t.args.first().cloned().unwrap_or_default();
        let mut variables = Vec::new();
        let mut indices = Vec::new();
        for k in 1..=3 {
            if let Some(v) = t.simple(&format!("variable_{}", k)) {
                variables.push(v.to_string());
                let index = match t.complex(&format!("index_{}", k)) {
                    Some(args) => numbers(file, t.line, &args.join(","))?,
                    None => Vec::new(),
                };
                indices.push(index);
            }
        }
        templates.insert(name, Template { variables, indices });
    }

    // library defaults apply to every pin without its own limit, as in OpenSTA
    let default = |attr: &str, scale: f64| -> Result<Option<f64>> {
        match root.simple(attr) {
            Some(v) => v.parse::<f64>().map(|x| Some(x * scale)).map_err(|_| Error::at(file, item_line(&root, attr), format!("bad {} '{}'", attr, v))),
            None => Ok(None),
        }
    };
    let default_transition = default("default_max_transition", units.time)?;
    let default_capacitance = default("default_max_capacitance", units.capacitance)?;
    if let Some(t) = default_transition {
        library.default_max_transition = Some(library.default_max_transition.map_or(t, |d| d.min(t)));
    }

    for cell in root.groups("cell") {
        let name = cell.args.first().cloned().unwrap_or_default();
        let mut pins = Vec::new();
        let mut pin_groups: Vec<&Group> = cell.groups("pin").collect();
        for bus in cell.groups("bus") {
            // a bus without pin groups of its own (a partition abstract) is one pin named
            // by the bus, standing for every bit
            if bus.groups("pin").next().is_none() {
                pin_groups.push(bus);
            }
            pin_groups.extend(bus.groups("pin"));
        }
        for pin in pin_groups {
            for pin_name in &pin.args {
                let mut read = read_pin(file, pin, pin_name.trim(), &templates, &units)?;
                if matches!(read.direction, PinDirection::Input | PinDirection::Output | PinDirection::Inout) {
                    read.max_transition = read.max_transition.or(default_transition);
                }
                if read.direction != PinDirection::Input {
                    read.max_capacitance = read.max_capacitance.or(default_capacitance);
                }
                pins.push(read);
            }
        }
        let class = classify(cell, &pins);
        let area = cell.simple("area").and_then(|a| a.parse().ok()).unwrap_or(0.0);
        let marked = cell.simple("dont_use").map(|v| v == "true").unwrap_or(false);
        let dont_use = marked || dont_use.iter().any(|p| glob_match(p, &name));
        library.cells.insert(name.clone(), LibCell { name, area, pins, class, dont_use });
    }
    Ok(())
}

fn read_pin(file: &str, pin: &Group, name: &str, templates: &HashMap<String, Template>, units: &Units) -> Result<LibPin> {
    let direction = match pin.simple("direction") {
        Some("input") => PinDirection::Input,
        Some("output") => PinDirection::Output,
        Some("inout") => PinDirection::Inout,
        _ => PinDirection::Internal,
    };
    let number = |attr: &str| -> Result<Option<f64>> {
        match pin.simple(attr) {
            Some(v) => v
                .parse::<f64>()
                .map(Some)
                .map_err(|_| Error::at(file, item_line(pin, attr), format!("bad {} '{}'", attr, v))),
            None => Ok(None),
        }
    };
    let given: Vec<f64> = [number("capacitance")?, number("rise_capacitance")?, number("fall_capacitance")?].iter().flatten().copied().collect();
    let capacitance = given.iter().fold(0.0f64, |a, b| a.max(*b)) * units.capacitance;
    let min_capacitance = given.iter().copied().fold(f64::INFINITY, f64::min);
    let min_capacitance = if min_capacitance.is_finite() { min_capacitance * units.capacitance } else { 0.0 };
    let mut least_capacitance = min_capacitance;
    for range in ["rise_capacitance_range", "fall_capacitance_range"] {
        if let Some(args) = pin.complex(range) {
            let values = numbers(file, item_line(pin, range), &args.join(","))?;
            if values.len() != 2 {
                return Err(Error::at(file, item_line(pin, range), format!("{} needs two numbers", range)));
            }
            least_capacitance = least_capacitance.min(values[0] * units.capacitance);
        }
    }
    let mut arcs = Vec::new();
    for timing in pin.groups("timing") {
        let kind = match timing.simple("timing_type").unwrap_or("combinational") {
            "combinational" => ArcKind::Combinational,
            "rising_edge" => ArcKind::RisingEdge,
            "setup_rising" => ArcKind::SetupRising,
            "hold_rising" => ArcKind::HoldRising,
            "max_clock_tree_path" => ArcKind::MaxClockTreePath,
            _ => continue,
        };
        let sense = match timing.simple("timing_sense") {
            Some("positive_unate") => Sense::PositiveUnate,
            Some("negative_unate") => Sense::NegativeUnate,
            _ => Sense::NonUnate,
        };
        let delay_axes = ["input_net_transition"];
        let constraint_axes = ["constrained_pin_transition"];
        let find = |kind: &str, axes: &[&str]| -> Result<Option<Table>> {
            match timing.groups(kind).next() {
                Some(g) => table(file, g, templates, axes, units).map(Some),
                None => Ok(None),
            }
        };
        // a clock tree path belongs to the clock pin itself and names no related pin
        let related = timing.simple("related_pin").unwrap_or("").to_string();
        let related: Vec<&str> = if kind == ArcKind::MaxClockTreePath && related.trim().is_empty() { vec![""] } else { related.split_whitespace().collect() };
        for related_pin in related {
            arcs.push(TimingArc {
                related_pin: related_pin.to_string(),
                kind,
                sense,
                cell_rise: find("cell_rise", &delay_axes)?,
                cell_fall: find("cell_fall", &delay_axes)?,
                rise_transition: find("rise_transition", &delay_axes)?,
                fall_transition: find("fall_transition", &delay_axes)?,
                rise_constraint: find("rise_constraint", &constraint_axes)?,
                fall_constraint: find("fall_constraint", &constraint_axes)?,
            });
        }
    }
    Ok(LibPin {
        name: name.to_string(),
        direction,
        capacitance,
        min_capacitance,
        least_capacitance,
        max_capacitance: number("max_capacitance")?.map(|c| c * units.capacitance),
        max_transition: number("max_transition")?.map(|t| t * units.time),
        function: pin.simple("function").map(|f| f.to_string()),
        is_clock: pin.simple("clock").map(|c| c == "true").unwrap_or(false),
        arcs,
    })
}

#[cfg(test)]
mod tests {
    use super::*;

    const LIB: &str = r#"
/* small test library */
library (tiny) {
  time_unit : "1ns";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  lu_table_template (delay_2x2) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("1, 2");
    index_2 ("0.01, 0.02");
  }
  lu_table_template (setup_2) {
    variable_1 : related_pin_transition;
    index_1 ("0.01, 0.03");
  }
  cell (BUFx2) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; rise_capacitance : 0.6; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("0.010, 0.012", \
                  "0.020, 0.024");
        }
        cell_fall (scalar) { values ("0.005"); }
      }
    }
  }
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (OR3x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "((A | B) | C)"; }
  }
  cell (DFFHQNx1) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (setup_2) { values ("0.030, 0.040"); }
      }
    }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQx4) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (DFFASRHQNx1) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; clear : "!RESETN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESETN) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (BUFx1p5) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
}
"#;

    fn library() -> Library {
        let mut lib = Library::default();
        read_str_into(&mut lib, "tiny.lib", LIB, &["*x1p*".to_string()]).unwrap();
        lib
    }

    #[test]
    fn classes_by_function() {
        let lib = library();
        assert!(matches!(lib.cell("BUFx2").unwrap().class, CellClass::Buffer { .. }));
        assert!(matches!(lib.cell("INVx1").unwrap().class, CellClass::Inverter { .. }));
        assert!(matches!(&lib.cell("OR3x1").unwrap().class, CellClass::Or { inputs, .. } if inputs.len() == 3));
        assert!(matches!(lib.cell("DFFHQNx1").unwrap().class, CellClass::Flop { inverting: true, .. }));
        assert!(matches!(lib.cell("DFFHQx4").unwrap().class, CellClass::Flop { inverting: false, .. }));
        assert_eq!(lib.cell("DFFASRHQNx1").unwrap().class, CellClass::Other);
        assert!(lib.cell("BUFx1p5").unwrap().dont_use);
        assert!(!lib.cell("BUFx2").unwrap().dont_use);
    }

    #[test]
    fn least_capacitance_takes_the_low_end_of_the_ranges() {
        let pin = lib_pin_a(&library());
        assert_eq!((pin.min_capacitance, pin.least_capacitance), (0.5, 0.5));
        let ranged = "rise_capacitance : 0.6; rise_capacitance_range (0.45, 0.6); fall_capacitance_range (0.48, 0.55); }";
        let text = LIB.replacen("rise_capacitance : 0.6; }", ranged, 1);
        let mut lib = Library::default();
        read_str_into(&mut lib, "tiny.lib", &text, &[]).unwrap();
        let pin = lib_pin_a(&lib);
        assert_eq!((pin.capacitance, pin.min_capacitance, pin.least_capacitance), (0.6, 0.5, 0.45));
        let text = LIB.replacen("rise_capacitance : 0.6; }", "rise_capacitance_range (0.45); }", 1);
        let e = read_str_into(&mut Library::default(), "tiny.lib", &text, &[]).unwrap_err();
        assert!(e.message.contains("rise_capacitance_range needs two numbers"), "{}", e);
    }

    fn lib_pin_a(lib: &Library) -> LibPin {
        lib.cell("BUFx2").unwrap().pin("A").unwrap().clone()
    }

    #[test]
    fn tables_are_normalized_to_ps_and_slew_by_load() {
        let lib = library();
        let buf = lib.cell("BUFx2").unwrap();
        assert_eq!(buf.pin("A").unwrap().capacitance, 0.6);
        let arc = buf.pin("Y").unwrap().arc("A", ArcKind::Combinational).unwrap();
        let rise = arc.cell_rise.as_ref().unwrap();
        // template has load first: the table is transposed to slew by load
        assert_eq!(rise.x, vec![10.0, 20.0]);
        assert_eq!(rise.y, vec![1.0, 2.0]);
        assert!((rise.lookup(20.0, 1.0) - 12.0).abs() < 1e-9);
        assert!((rise.lookup(15.0, 1.5) - 16.5).abs() < 1e-9);
        assert!((arc.cell_fall.as_ref().unwrap().lookup(3.0, 4.0) - 5.0).abs() < 1e-9);
        let setup = lib.cell("DFFHQNx1").unwrap().pin("D").unwrap().arc("CLK", ArcKind::SetupRising).unwrap();
        let table = setup.rise_constraint.as_ref().unwrap();
        assert_eq!(table.y, vec![10.0, 30.0]);
        assert!((table.lookup(0.0, 20.0) - 35.0).abs() < 1e-9);
    }

    const ABSTRACT: &str = r#"
library (parts) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  default_max_transition : 320;
  lu_table_template (drive_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 200");
    index_2 ("1, 60");
  }
  cell (tile) {
    dont_use : true;
    bus (flit_o) {
      bus_type : bus8;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (drive_2x2) { values ("83.0, 201.0", "102.0, 220.0"); }
        cell_fall (drive_2x2) { values ("83.0, 201.0", "102.0, 220.0"); }
        rise_transition (drive_2x2) { values ("14.0, 368.0", "14.0, 368.0"); }
        fall_transition (drive_2x2) { values ("14.0, 368.0", "14.0, 368.0"); }
      }
    }
    bus (flit_i) { bus_type : bus8; direction : input; capacitance : 0.6; }
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
  }
}
"#;

    #[test]
    fn abstract_bus_without_pin_groups_is_one_pin() {
        let mut lib = Library::default();
        read_str_into(&mut lib, "parts.lib", ABSTRACT, &[]).unwrap();
        let tile = lib.cell("tile").unwrap();
        assert_eq!(tile.class, CellClass::Other);
        let output = tile.pin("flit_o").expect("bus flit_o read as a pin");
        assert_eq!(output.direction, PinDirection::Output);
        assert_eq!(output.max_transition, Some(320.0));
        let arc = output.arc("clk", ArcKind::RisingEdge).unwrap();
        assert!((arc.cell_rise.as_ref().unwrap().lookup(5.0, 60.0) - 201.0).abs() < 1e-9);
        assert_eq!(tile.pin("flit_i").unwrap().capacitance, 0.6);
    }

    #[test]
    fn clock_tree_path_of_a_timing_model_is_read_without_a_related_pin() {
        // as write_timing_model puts it on the clock pin
        let clock = "pin (clk) { direction : input; clock : true; capacitance : 1.0;\n\
                     timing () { timing_sense : positive_unate; timing_type : min_clock_tree_path;\n\
                     cell_rise (scalar) { values (\"112.1\"); } cell_fall (scalar) { values (\"117.7\"); } }\n\
                     timing () { timing_sense : positive_unate; timing_type : max_clock_tree_path;\n\
                     cell_rise (scalar) { values (\"176.3\"); } cell_fall (scalar) { values (\"190.2\"); } } }";
        let text = ABSTRACT.replace("pin (clk) { direction : input; clock : true; capacitance : 1.0; }", clock);
        let mut lib = Library::default();
        read_str_into(&mut lib, "parts.lib", &text, &[]).unwrap();
        let tile = lib.cell("tile").unwrap();
        let arcs: Vec<&TimingArc> = tile.pin("clk").unwrap().arcs.iter().collect();
        assert_eq!(arcs.len(), 1, "only the largest insertion is kept: {:?}", arcs);
        assert_eq!(arcs[0].kind, ArcKind::MaxClockTreePath);
        assert_eq!(crate::delay::CellTiming::view_insertion(tile), 176.3);

        // a model without the arc has no insertion to derate
        let mut plain = Library::default();
        read_str_into(&mut plain, "parts.lib", ABSTRACT, &[]).unwrap();
        assert_eq!(crate::delay::CellTiming::view_insertion(plain.cell("tile").unwrap()), 0.0);
    }

    #[test]
    fn bad_values_name_the_line() {
        let text = LIB.replace("\"0.030, 0.040\"", "\"0.030, x\"");
        let mut lib = Library::default();
        let e = read_str_into(&mut lib, "tiny.lib", &text, &[]).unwrap_err();
        assert_eq!(e.file.as_deref(), Some("tiny.lib"));
        assert_eq!(e.line, Some(52));
        assert!(e.message.contains("'x'"), "{}", e);
    }
}
