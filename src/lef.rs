use crate::geom::{Dbu, Rect};
use crate::model::{Direction, Layer, Macro, MacroPin, PinDirection, Result, Shape, Site, Technology};
use crate::text::{lef_def_tokens, read_text, unescape, Cursor};
use std::collections::BTreeMap;

/// Technology and masters read from one or more LEF files.
#[derive(Clone, Debug, Default)]
pub struct Lef {
    pub technology: Technology,
    pub macros: BTreeMap<String, Macro>,
}

impl Lef {
    pub fn read_files(paths: &[String]) -> Result<Lef> {
        let mut lef = Lef::default();
        for path in paths {
            let text = read_text(path)?;
            lef.read_str(path, &text)?;
        }
        if lef.technology.dbu_per_micron == 0 {
            lef.technology.dbu_per_micron = 1000;
        }
        Ok(lef)
    }

    pub fn read_str(&mut self, file: &str, text: &str) -> Result<()> {
        let mut cursor = Cursor::new(file, lef_def_tokens(text));
        while !cursor.at_end() {
            let line = cursor.line();
            let keyword = cursor.next()?;
            match keyword.as_str() {
                "UNITS" => self.units(&mut cursor)?,
                "LAYER" => self.layer(&mut cursor)?,
                "SITE" => self.site(&mut cursor)?,
                "MACRO" => {
                    let m = self.macro_(&mut cursor)?;
                    if let Some(old) = self.macros.get(&m.name) {
                        if old.width != m.width || old.height != m.height {
                            return Err(crate::model::Error::at(
                                file,
                                line,
                                format!("MACRO {} defined again with a different SIZE", m.name),
                            ));
                        }
                    }
                    self.macros.insert(m.name.clone(), m);
                }
                "VIA" | "VIARULE" | "NONDEFAULTRULE" => {
                    let name = cursor.next()?;
                    cursor.skip_block(&name)?;
                }
                "PROPERTYDEFINITIONS" | "SPACING" | "NOISETABLE" | "CORRECTIONTABLE" | "ARRAY" | "BEGINEXT" => {
                    let end = if keyword == "BEGINEXT" { "ENDEXT".to_string() } else { keyword.clone() };
                    if keyword == "BEGINEXT" {
                        while cursor.next()? != "ENDEXT" {}
                    } else {
                        cursor.skip_block(&end)?;
                    }
                }
                "END" => {
                    if cursor.eat("LIBRARY") {
                        // readers differ on what follows END LIBRARY, so nothing may
                        if !cursor.at_end() {
                            let words: Vec<String> = (0..2).filter_map(|k| cursor.peek_at(k).map(String::from)).collect();
                            return Err(cursor.error(format!("'{}' after END LIBRARY", words.join(" "))));
                        }
                        break;
                    }
                    return Err(cursor.error("unexpected END"));
                }
                _ => cursor.skip_statement()?,
            }
        }
        Ok(())
    }

    fn dbu(&self) -> i64 {
        if self.technology.dbu_per_micron == 0 {
            1000
        } else {
            self.technology.dbu_per_micron
        }
    }

    fn to_dbu(&self, um: f64) -> Dbu {
        (um * self.dbu() as f64).round() as Dbu
    }

    fn units(&mut self, cursor: &mut Cursor) -> Result<()> {
        loop {
            let word = cursor.next()?;
            match word.as_str() {
                "END" => {
                    cursor.expect("UNITS")?;
                    return Ok(());
                }
                "DATABASE" => {
                    cursor.expect("MICRONS")?;
                    let line = cursor.line();
                    let value = cursor.integer()?;
                    if self.technology.dbu_per_micron != 0 && self.technology.dbu_per_micron != value {
                        return Err(crate::model::Error::at(
                            &cursor.file,
                            line,
                            format!("DATABASE MICRONS {} differs from {}", value, self.technology.dbu_per_micron),
                        ));
                    }
                    self.technology.dbu_per_micron = value;
                    cursor.skip_statement()?;
                }
                _ => cursor.skip_statement()?,
            }
        }
    }

    fn layer(&mut self, cursor: &mut Cursor) -> Result<()> {
        let name = cursor.next()?;
        let line = cursor.line();
        let mut kind = String::new();
        let mut direction = None;
        let mut pitch = None;
        let mut width = None;
        let mut offset = 0.0;
        loop {
            let word = cursor.next()?;
            if word == "END" && cursor.peek() == Some(name.as_str()) {
                cursor.next()?;
                break;
            }
            match word.as_str() {
                "TYPE" => {
                    kind = cursor.next()?;
                    cursor.skip_statement()?;
                }
                "DIRECTION" => {
                    direction = Some(match cursor.next()?.as_str() {
                        "HORIZONTAL" => Direction::Horizontal,
                        "VERTICAL" => Direction::Vertical,
                        other => return Err(cursor.error(format!("layer {}: unsupported DIRECTION {}", name, other))),
                    });
                    cursor.skip_statement()?;
                }
                "PITCH" => {
                    let a = cursor.number()?;
                    let b = if cursor.peek() != Some(";") { Some(cursor.number()?) } else { None };
                    pitch = Some((a, b));
                    cursor.skip_statement()?;
                }
                "WIDTH" => {
                    width = Some(cursor.number()?);
                    cursor.skip_statement()?;
                }
                "OFFSET" => {
                    offset = cursor.number()?;
                    cursor.skip_statement()?;
                }
                ";" => {}
                _ => cursor.skip_statement()?,
            }
        }
        if kind != "ROUTING" {
            return Ok(());
        }
        let file = cursor.file.clone();
        let direction = direction
            .ok_or_else(|| crate::model::Error::at(&file, line, format!("routing layer {} has no DIRECTION", name)))?;
        let (a, b) = pitch.ok_or_else(|| crate::model::Error::at(&file, line, format!("routing layer {} has no PITCH", name)))?;
        // PITCH x y gives the x pitch first, so a horizontal layer's tracks are spaced by y
        let pitch_um = match (direction, b) {
            (_, None) => a,
            (Direction::Horizontal, Some(y)) => y,
            (Direction::Vertical, Some(_)) => a,
        };
        let width_um =
            width.ok_or_else(|| crate::model::Error::at(&file, line, format!("routing layer {} has no WIDTH", name)))?;
        let routing_index = self.technology.layers.len() + 1;
        self.technology.layers.push(Layer {
            name,
            routing_index,
            direction,
            pitch_um,
            width_um,
            offset_um: offset,
            resistance: [0.0; 2],
            capacitance_rc: [0.0; 2],
            capacitance: [0.0; 2],
            coupling: [0.0; 2],
            capacitance_isolated: [0.0; 2],
            has_rc: false,
        });
        Ok(())
    }

    fn site(&mut self, cursor: &mut Cursor) -> Result<()> {
        let name = cursor.next()?;
        let mut site = Site { name: name.clone(), class: String::new(), width_um: 0.0, height_um: 0.0 };
        loop {
            let word = cursor.next()?;
            if word == "END" && cursor.peek() == Some(name.as_str()) {
                cursor.next()?;
                break;
            }
            match word.as_str() {
                "CLASS" => {
                    site.class = cursor.next()?;
                    cursor.skip_statement()?;
                }
                "SIZE" => {
                    site.width_um = cursor.number()?;
                    cursor.expect("BY")?;
                    site.height_um = cursor.number()?;
                    cursor.skip_statement()?;
                }
                ";" => {}
                _ => cursor.skip_statement()?,
            }
        }
        self.technology.sites.retain(|s| s.name != site.name);
        self.technology.sites.push(site);
        Ok(())
    }

    fn macro_(&mut self, cursor: &mut Cursor) -> Result<Macro> {
        let name = unescape(&cursor.next()?);
        let line = cursor.line();
        let mut m = Macro {
            name: name.clone(),
            class: String::new(),
            width: 0,
            height: 0,
            site: None,
            pins: Vec::new(),
            obstructions: Vec::new(),
        };
        let mut origin = (0.0, 0.0);
        let mut has_size = false;
        loop {
            let word = cursor.next()?;
            if word == "END" && cursor.peek() == Some(name.as_str()) {
                cursor.next()?;
                break;
            }
            match word.as_str() {
                "CLASS" => {
                    m.class = cursor.next()?;
                    cursor.skip_statement()?;
                }
                "SIZE" => {
                    let w = cursor.number()?;
                    cursor.expect("BY")?;
                    let h = cursor.number()?;
                    m.width = self.to_dbu(w);
                    m.height = self.to_dbu(h);
                    has_size = true;
                    cursor.skip_statement()?;
                }
                "ORIGIN" => {
                    origin = (cursor.number()?, cursor.number()?);
                    cursor.skip_statement()?;
                }
                "SITE" => {
                    m.site = Some(cursor.next()?);
                    cursor.skip_statement()?;
                }
                "PIN" => {
                    let pin = self.pin(cursor, origin)?;
                    m.pins.push(pin);
                }
                "OBS" => {
                    m.obstructions = self.shapes(cursor, origin)?;
                }
                ";" => {}
                _ => cursor.skip_statement()?,
            }
        }
        if !has_size {
            return Err(crate::model::Error::at(&cursor.file, line, format!("MACRO {} has no SIZE", name)));
        }
        Ok(m)
    }

    fn pin(&mut self, cursor: &mut Cursor, origin: (f64, f64)) -> Result<MacroPin> {
        let name = unescape(&cursor.next()?);
        let mut pin = MacroPin { name: name.clone(), direction: PinDirection::Input, usage: "SIGNAL".into(), shapes: Vec::new() };
        loop {
            let word = cursor.next()?;
            if word == "END" && cursor.peek().map(unescape).as_deref() == Some(name.as_str()) {
                cursor.next()?;
                break;
            }
            match word.as_str() {
                "DIRECTION" => {
                    pin.direction = match cursor.next()?.as_str() {
                        "INPUT" => PinDirection::Input,
                        "OUTPUT" => PinDirection::Output,
                        "INOUT" => PinDirection::Inout,
                        _ => PinDirection::Internal,
                    };
                    cursor.skip_statement()?;
                }
                "USE" => {
                    pin.usage = cursor.next()?;
                    cursor.skip_statement()?;
                }
                "PORT" => {
                    let shapes = self.shapes(cursor, origin)?;
                    pin.shapes.extend(shapes);
                }
                ";" => {}
                _ => cursor.skip_statement()?,
            }
        }
        Ok(pin)
    }

    /// Shapes of a PORT or OBS up to its END.
    fn shapes(&mut self, cursor: &mut Cursor, origin: (f64, f64)) -> Result<Vec<Shape>> {
        let mut shapes = Vec::new();
        let mut layer = String::new();
        loop {
            let word = cursor.next()?;
            match word.as_str() {
                "END" => return Ok(shapes),
                "LAYER" => {
                    layer = cursor.next()?;
                    cursor.skip_statement()?;
                }
                "RECT" | "POLYGON" => {
                    if cursor.eat("MASK") {
                        cursor.next()?;
                    }
                    let mut values = Vec::new();
                    while cursor.peek() != Some(";") {
                        let text = cursor.next()?;
                        if text == "(" || text == ")" {
                            continue;
                        }
                        values.push(
                            text.parse::<f64>()
                                .map_err(|_| cursor.error(format!("expected a coordinate, found '{}'", text)))?,
                        );
                    }
                    cursor.next()?;
                    if values.len() < 4 || values.len() % 2 != 0 {
                        return Err(cursor.error(format!("{} needs pairs of coordinates", word)));
                    }
                    let xs = values.iter().step_by(2);
                    let ys = values.iter().skip(1).step_by(2);
                    let x0 = xs.clone().cloned().fold(f64::MAX, f64::min) + origin.0;
                    let x1 = xs.cloned().fold(f64::MIN, f64::max) + origin.0;
                    let y0 = ys.clone().cloned().fold(f64::MAX, f64::min) + origin.1;
                    let y1 = ys.cloned().fold(f64::MIN, f64::max) + origin.1;
                    if layer.is_empty() {
                        return Err(cursor.error(format!("{} before any LAYER", word)));
                    }
                    shapes.push(Shape {
                        layer: layer.clone(),
                        rect: Rect::new(self.to_dbu(x0), self.to_dbu(y0), self.to_dbu(x1), self.to_dbu(y1)),
                    });
                }
                ";" => {}
                _ => cursor.skip_statement()?,
            }
        }
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    const TECH: &str = r#"
VERSION 5.8 ;
BUSBITCHARS "[]" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS
LAYER V0
  TYPE CUT ;
  WIDTH 0.018 ;
END V0
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  PROPERTY LEF58_CORNERSPACING "CORNERSPACING CONVEXCORNER ;
    WIDTH 0.018 SPACING 0.018 ;" ;
END M1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  OFFSET -0.27 ;
  PITCH 0.045 0.036 ;
  ACCURRENTDENSITY AVERAGE
    FREQUENCY 1 ;
    TABLEENTRIES 1 ;
END M2
VIA V1_0 DEFAULT
  LAYER M1 ; RECT -0.009 -0.009 0.009 0.009 ;
END V1_0
SITE core7
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core7
END LIBRARY
"#;

    const CELLS: &str = r#"
MACRO BUFx2
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.216 BY 0.27 ;
  SITE core7 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.063 0.036 0.207 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        POLYGON 0.1 0.02 0.12 0.02 0.12 0.2 0.1 0.2 ;
    END
  END Y
  OBS
    LAYER M1 ;
      RECT MASK 1 0.04 0.1 0.06 0.12 ;
  END
END BUFx2
MACRO tile
  CLASS BLOCK ;
  ORIGIN 1 0 ;
  SIZE 60 BY 50 ;
  PIN n_flit_o[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 9 49.9 9.02 50 ;
    END
  END n_flit_o[0]
END tile
"#;

    #[test]
    fn reads_technology() {
        let mut lef = Lef::default();
        lef.read_str("tech.lef", TECH).unwrap();
        let t = &lef.technology;
        assert_eq!(t.dbu_per_micron, 1000);
        assert_eq!(t.layers.len(), 2);
        assert_eq!(t.layers[0].direction, Direction::Vertical);
        assert_eq!(t.layers[1].pitch_um, 0.036);
        assert_eq!(t.layers[1].routing_index, 2);
        assert_eq!(t.site("core7").unwrap().height_um, 0.27);
    }

    #[test]
    fn reads_macros_with_origin_polygon_and_mask() {
        let mut lef = Lef::default();
        lef.read_str("tech.lef", TECH).unwrap();
        lef.read_str("cells.lef", CELLS).unwrap();
        let buf = &lef.macros["BUFx2"];
        assert_eq!((buf.width, buf.height), (216, 270));
        assert_eq!(buf.pin("Y").unwrap().shapes[0].rect, Rect::new(100, 20, 120, 200));
        assert_eq!(buf.pin("Y").unwrap().direction, PinDirection::Output);
        assert_eq!(buf.obstructions[0].rect, Rect::new(40, 100, 60, 120));
        let tile = &lef.macros["tile"];
        assert!(tile.is_block());
        assert_eq!(tile.pin("n_flit_o[0]").unwrap().shapes[0].rect, Rect::new(10000, 49900, 10020, 50000));
    }

    #[test]
    fn bad_rect_names_file_and_line() {
        let mut lef = Lef::default();
        let text = "MACRO X\n CLASS CORE ;\n SIZE 1 BY 1 ;\n OBS\n LAYER M1 ;\n RECT 0 0 zz 1 ;\n END\nEND X\n";
        let e = lef.read_str("bad.lef", text).unwrap_err();
        assert_eq!(e.file.as_deref(), Some("bad.lef"));
        assert_eq!(e.line, Some(6));
        assert!(e.message.contains("zz"));
    }

    #[test]
    fn text_after_end_library_is_refused() {
        let mut lef = Lef::default();
        let text = "MACRO X\n CLASS CORE ;\n SIZE 1 BY 1 ;\nEND X\nEND LIBRARY\nMACRO X\n SIZE 2 BY 1 ;\nEND X\n";
        let e = lef.read_str("after.lef", text).unwrap_err();
        assert_eq!(e.line, Some(6));
        assert!(e.message.contains("MACRO X"), "{}", e);
        Lef::default().read_str("ok.lef", "MACRO X\n CLASS CORE ;\n SIZE 1 BY 1 ;\nEND X\nEND LIBRARY\n").unwrap();
    }
}
