use crate::model::{Error, Result, Technology};
use crate::text::read_text;
use std::collections::BTreeMap;

/// `set_layer_rc -layer L -resistance R -capacitance C` values per layer, in the Liberty's units
/// per um (kOhm and fF for ASAP7).
#[derive(Clone, Debug, Default, PartialEq)]
pub struct LayerRc {
    pub layers: BTreeMap<String, (f64, f64)>,
    /// `set_wire_rc -signal` resistance and capacitance, which stock repair uses on placement
    /// parasitics
    pub signal: Option<(f64, f64)>,
}

pub fn read_layer_rc(path: &str) -> Result<LayerRc> {
    let text = read_text(path)?;
    parse_layer_rc(path, &text)
}

pub fn parse_layer_rc(file: &str, text: &str) -> Result<LayerRc> {
    let mut rc = LayerRc::default();
    let mut joined = String::new();
    let mut first_line = 0;
    for (index, raw) in text.lines().enumerate() {
        let number = index + 1;
        if joined.is_empty() {
            first_line = number;
        }
        if let Some(stripped) = raw.strip_suffix('\\') {
            joined.push_str(stripped);
            joined.push(' ');
            continue;
        }
        joined.push_str(raw);
        let line = std::mem::take(&mut joined);
        let words: Vec<&str> = line.split_whitespace().collect();
        if words.is_empty() || words[0].starts_with('#') {
            continue;
        }
        match words[0] {
            "set_layer_rc" => {
                let mut layer = None;
                let mut resistance = None;
                let mut capacitance = None;
                let mut via = false;
                let mut i = 1;
                while i < words.len() {
                    let value = words.get(i + 1).copied();
                    let number_of = |v: Option<&str>| -> Result<f64> {
                        v.and_then(|t| t.parse::<f64>().ok())
                            .ok_or_else(|| Error::at(file, first_line, format!("{} needs a number", words[i])))
                    };
                    match words[i] {
                        "-layer" => layer = value.map(|s| s.to_string()),
                        "-via" => {
                            via = true;
                            layer = value.map(|s| s.to_string());
                        }
                        "-resistance" => resistance = Some(number_of(value)?),
                        "-capacitance" => capacitance = Some(number_of(value)?),
                        "-corner" => {}
                        other => return Err(Error::at(file, first_line, format!("set_layer_rc: unknown option {}", other))),
                    }
                    i += 2;
                }
                let layer = layer.ok_or_else(|| Error::at(file, first_line, "set_layer_rc without -layer or -via"))?;
                if !via {
                    let entry = rc.layers.entry(layer).or_insert((0.0, 0.0));
                    if let Some(r) = resistance {
                        entry.0 = r;
                    }
                    if let Some(c) = capacitance {
                        entry.1 = c;
                    }
                }
            }
            "set_wire_rc" => {
                let mut signal = false;
                let (mut resistance, mut capacitance) = (None, None);
                let mut i = 1;
                while i < words.len() {
                    let value = words.get(i + 1).and_then(|t| t.parse::<f64>().ok());
                    match words[i] {
                        "-signal" => signal = true,
                        "-resistance" => {
                            resistance = Some(value.ok_or_else(|| Error::at(file, first_line, "-resistance needs a number"))?);
                            i += 1;
                        }
                        "-capacitance" => {
                            capacitance = Some(value.ok_or_else(|| Error::at(file, first_line, "-capacitance needs a number"))?);
                            i += 1;
                        }
                        "-layer" | "-corner" => i += 1,
                        _ => {}
                    }
                    i += 1;
                }
                if let (true, Some(r), Some(c)) = (signal, resistance, capacitance) {
                    rc.signal = Some((r, c));
                }
            }
            other => return Err(Error::at(file, first_line, format!("unsupported command '{}' in layer RC file", other))),
        }
    }
    Ok(rc)
}

/// One `DIST` table of the extraction rules: rows of (spacing um, coupling, fringe) in pF/um.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct DistTable {
    pub context: String,
    pub rows: Vec<(f64, f64, f64)>,
}

impl DistTable {
    /// Total capacitance per um of a wire with neighbours on both sides at `spacing`, fF/um.
    pub fn total_ff(&self, spacing: f64) -> Option<f64> {
        self.interpolate(spacing, |r| (2.0 * r.1 + r.2) * 1000.0)
    }

    /// Coupling capacitance per um to one neighbour at `spacing`, fF/um.
    pub fn coupling_ff(&self, spacing: f64) -> Option<f64> {
        self.interpolate(spacing, |r| r.1 * 1000.0)
    }

    fn interpolate(&self, spacing: f64, value: impl Fn(&(f64, f64, f64)) -> f64) -> Option<f64> {
        let rows = &self.rows;
        let first = rows.first()?;
        if spacing <= first.0 {
            return Some(value(first));
        }
        for pair in rows.windows(2) {
            let (a, b) = (&pair[0], &pair[1]);
            if spacing <= b.0 {
                let t = (spacing - a.0) / (b.0 - a.0);
                return Some(value(a) + (value(b) - value(a)) * t);
            }
        }
        rows.last().map(value)
    }
}

/// OVER, UNDER and OVERUNDER tables of the extraction rules, by routing layer index.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Rules {
    pub tables: BTreeMap<usize, Vec<DistTable>>,
}

impl Rules {
    /// Largest total capacitance over every context of layer `index` at `spacing`, fF/um.
    pub fn capacitance(&self, index: usize, spacing: f64) -> Option<f64> {
        self.tables
            .get(&index)?
            .iter()
            .filter_map(|t| t.total_ff(spacing))
            .fold(None, |acc: Option<f64>, v| Some(acc.map_or(v, |a| a.max(v))))
    }

    /// Ground capacitance per um of a wire without neighbours, the least over every context of
    /// layer `index` at its widest spacing, fF/um.
    pub fn isolated(&self, index: usize) -> Option<f64> {
        self.tables
            .get(&index)?
            .iter()
            .filter_map(|t| t.rows.last().map(|r| r.2 * 1000.0))
            .fold(None, |acc: Option<f64>, v| Some(acc.map_or(v, |a| a.min(v))))
    }

    /// Coupling capacitance per um to both neighbours at `spacing`, from the context that
    /// gives the largest total, fF/um.
    pub fn coupling(&self, index: usize, spacing: f64) -> Option<f64> {
        let tables = self.tables.get(&index)?;
        let largest = tables
            .iter()
            .filter_map(|t| Some((t.total_ff(spacing)?, t)))
            .max_by(|a, b| a.0.total_cmp(&b.0))?;
        Some(2.0 * largest.1.coupling_ff(spacing)?)
    }
}

pub fn read_rules(path: &str) -> Result<Rules> {
    let text = read_text(path)?;
    parse_rules(path, &text)
}

pub fn parse_rules(file: &str, text: &str) -> Result<Rules> {
    let mut rules = Rules::default();
    let mut current: Option<(usize, DistTable)> = None;
    let mut remaining = 0usize;
    let mut wanted = false;
    for (index, raw) in text.lines().enumerate() {
        let number = index + 1;
        let words: Vec<&str> = raw.split_whitespace().collect();
        if words.is_empty() {
            continue;
        }
        if remaining > 0 {
            if wanted {
                let values: Vec<f64> = words
                    .iter()
                    .map(|w| w.parse::<f64>().map_err(|_| Error::at(file, number, format!("bad number '{}'", w))))
                    .collect::<Result<_>>()?;
                if values.len() < 3 {
                    return Err(Error::at(file, number, "DIST row needs spacing, coupling and fringe"));
                }
                if let Some((_, table)) = current.as_mut() {
                    table.rows.push((values[0], values[1], values[2]));
                }
            }
            remaining -= 1;
            continue;
        }
        match words[0] {
            "Metal" => {
                // headers with a context number after the keyword open a table
                let layer: usize = words
                    .get(1)
                    .and_then(|w| w.parse().ok())
                    .ok_or_else(|| Error::at(file, number, "Metal needs a layer number"))?;
                let keyword = words.get(2).copied().unwrap_or("");
                let has_context = words.len() >= 4;
                wanted = has_context && matches!(keyword, "OVER" | "UNDER");
                if wanted {
                    current = Some((layer, DistTable { context: words[2..].join(" "), rows: Vec::new() }));
                } else {
                    current = None;
                }
            }
            "DIST" => {
                let count: usize = words
                    .get(2)
                    .and_then(|w| w.parse().ok())
                    .ok_or_else(|| Error::at(file, number, "DIST needs 'count N'"))?;
                remaining = count;
                if count == 0 {
                    wanted = false;
                }
            }
            "END" => {
                if let Some((layer, table)) = current.take() {
                    if wanted && !table.rows.is_empty() {
                        rules.tables.entry(layer).or_default().push(table);
                    }
                }
                wanted = false;
            }
            _ => {}
        }
    }
    if rules.tables.is_empty() {
        return Err(Error::at(file, 0, "no OVER or UNDER capacitance tables found"));
    }
    Ok(rules)
}

/// Fills each routing layer's RC from the layer RC file and raises its capacitance to the
/// extraction rules' value at minimum spacing. Every layer from `low` to `high` must have RC.
pub fn apply(technology: &mut Technology, rc: &LayerRc, rules: &Rules, low: &str, high: &str, rc_file: &str) -> Result<()> {
    let range: Vec<String> = technology
        .layer_range(low, high)
        .ok_or_else(|| Error::usage(format!("--layers {}-{}: not routing layers of the technology LEF", low, high)))?
        .iter()
        .map(|l| l.name.clone())
        .collect();
    for layer in technology.layers.iter_mut() {
        if let Some(&(r, c)) = rc.layers.get(&layer.name) {
            layer.resistance = [r; 2];
            layer.capacitance_rc = [c; 2];
            let corrected = rules.capacitance(layer.routing_index, layer.spacing_um()).unwrap_or(c).max(c);
            layer.capacitance = [corrected; 2];
            let coupling = rules.coupling(layer.routing_index, layer.spacing_um()).unwrap_or(0.0);
            layer.coupling = [if corrected > 0.0 { (coupling / corrected).min(1.0) } else { 0.0 }; 2];
            layer.capacitance_isolated = [rules.isolated(layer.routing_index).unwrap_or(c).min(c); 2];
            layer.has_rc = r > 0.0 && c > 0.0;
        }
    }
    technology.signal_rc = rc.signal;
    for name in range {
        let layer = technology.layer(&name).unwrap();
        if !layer.has_rc {
            return Err(Error::at(rc_file, 0, format!("no RC for routing layer {}", name)));
        }
    }
    Ok(())
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::model::{Direction, Layer};

    const RC: &str = "# correlation\nset_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10\n\
        set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01\n\
        set_layer_rc -via V1 -resistance 1.72E-02\nset_wire_rc -signal -resistance 3.2E-02 -capacitance 1.7E-01\n";

    const RULES: &str = "Extraction Rules for OpenRCX\n\nDIAGMODEL ON\n\nLayerCount 10\n\n\
        Metal 4 RESOVER\nWIDTH Table 1 entries:  0.024\n\nMetal 4 RESOVER 0\nDIST count 1 width 0.024\n0 0 0 0.031\nEND DIST\n\n\
        Metal 4 OVER\nWIDTH Table 1 entries:  0.024\n\nMetal 4 OVER 0\nDIST count 3 width 0.024\n\
        0.024 0.000112849 9.87151e-06 0.00901823\n0.048 6.64545e-05 1.10833e-05 0.00901823\n0.06 5.6429e-05 1.19019e-05 0.009\nEND DIST\n\n\
        Metal 4 OVER 3 UNDER 5\nDIST count 2 width 0.024\n0.024 9.29375e-05 3.84176e-05 0.009\n0.048 4.1382e-05 5.15033e-05 0.009\nEND DIST\n\n\
        Metal 4 DIAGUNDER 5\nDIST count 1 width 0.024\n0.024 0.5 0.5 0.009\nEND DIST\n";

    fn technology() -> Technology {
        let layer = |name: &str, index: usize, pitch: f64, width: f64| Layer {
            name: name.into(),
            routing_index: index,
            direction: Direction::Horizontal,
            pitch_um: pitch,
            width_um: width,
            offset_um: 0.0,
            resistance: [0.0; 2],
            capacitance_rc: [0.0; 2],
            capacitance: [0.0; 2],
            coupling: [0.0; 2],
            capacitance_isolated: [0.0; 2],
            has_rc: false,
        };
        Technology {
            dbu_per_micron: 1000,
            layers: vec![layer("M1", 1, 0.036, 0.018), layer("M4", 4, 0.048, 0.024), layer("M5", 5, 0.048, 0.024)],
            sites: vec![],
            signal_rc: None,
        }
    }

    #[test]
    fn capacitance_is_raised_to_rules_at_minimum_spacing() {
        let rc = parse_layer_rc("setRC.tcl", RC).unwrap();
        let rules = parse_rules("rcx.rules", RULES).unwrap();
        assert_eq!(rules.tables[&4].len(), 2);
        let c = rules.capacitance(4, 0.024).unwrap();
        assert!((c - 0.23557).abs() < 1e-4, "{}", c);
        let mut tech = technology();
        apply(&mut tech, &rc, &rules, "M4", "M4", "setRC.tcl").unwrap();
        let m4 = tech.layer("M4").unwrap();
        assert!((m4.capacitance[0] - c).abs() < 1e-12);
        assert!((m4.capacitance_rc[0] - 0.189434).abs() < 1e-12);
        assert!((m4.resistance[1] - 0.0203083).abs() < 1e-12);
    }

    #[test]
    fn coupling_share_comes_from_the_table_that_sets_the_capacitance() {
        let rc = parse_layer_rc("setRC.tcl", RC).unwrap();
        let rules = parse_rules("rcx.rules", RULES).unwrap();
        let mut tech = technology();
        apply(&mut tech, &rc, &rules, "M4", "M4", "setRC.tcl").unwrap();
        let m4 = tech.layer("M4").unwrap();
        // OVER 0 gives the larger total, 2 x 0.112849 + 0.00987 fF/um
        let share = 2.0 * 0.112849 / 0.2355684;
        assert!((m4.coupling[0] - share).abs() < 1e-4, "{}", m4.coupling[0]);
    }

    #[test]
    fn isolated_capacitance_is_the_least_ground_at_the_widest_spacing() {
        let rc = parse_layer_rc("setRC.tcl", RC).unwrap();
        let rules = parse_rules("rcx.rules", RULES).unwrap();
        // OVER 0 at 0.06 um has 0.0119 fF/um to ground, OVER 3 UNDER 5 at 0.048 um 0.0515
        assert!((rules.isolated(4).unwrap() - 0.0119019).abs() < 1e-9);
        let mut tech = technology();
        apply(&mut tech, &rc, &rules, "M4", "M4", "setRC.tcl").unwrap();
        let m4 = tech.layer("M4").unwrap();
        assert!((m4.capacitance_isolated[0] - 0.0119019).abs() < 1e-9);
        assert!(m4.capacitance_isolated[0] < m4.capacitance_rc[0]);
    }

    #[test]
    fn interpolates_between_spacings() {
        let rules = parse_rules("rcx.rules", RULES).unwrap();
        let at_36 = rules.capacitance(4, 0.036).unwrap();
        let at_24 = rules.capacitance(4, 0.024).unwrap();
        let at_48 = rules.capacitance(4, 0.048).unwrap();
        assert!(at_36 < at_24 && at_36 > at_48);
    }

    #[test]
    fn routing_layer_without_rc_is_refused() {
        let rc = parse_layer_rc("setRC.tcl", RC).unwrap();
        let rules = parse_rules("rcx.rules", RULES).unwrap();
        let mut tech = technology();
        let e = apply(&mut tech, &rc, &rules, "M4", "M5", "setRC.tcl").unwrap_err();
        assert!(e.message.contains("no RC for routing layer M5"), "{}", e);
    }

    #[test]
    fn bad_lines_are_refused() {
        let e = parse_layer_rc("setRC.tcl", "set_layer_rc -layer M2 -resistance x\n").unwrap_err();
        assert_eq!(e.line, Some(1));
        let e = parse_layer_rc("setRC.tcl", "\nsource other.tcl\n").unwrap_err();
        assert_eq!(e.line, Some(2));
        let e = parse_rules("r", "Metal 4 OVER 0\nDIST count 1 width 0.024\n0.024 abc 1 1\nEND DIST\n").unwrap_err();
        assert_eq!(e.line, Some(3));
    }
}
