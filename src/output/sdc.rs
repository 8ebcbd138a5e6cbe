use crate::model::{Corner, DelayKind, Error, PortBudget, Result, Sdc};
use crate::sdc::glob_match;

fn format_ps(v: f64) -> String {
    format!("{:.1}", v)
}

/// Whether a name as written is `port` itself, all its bits or one bit by its index.
fn names_port(name: &str, port: &str) -> bool {
    match name.strip_prefix(port) {
        Some("") | Some("[*]") => true,
        Some(rest) => rest
            .strip_prefix('[')
            .and_then(|r| r.strip_suffix(']'))
            .is_some_and(|index| !index.is_empty() && index.bytes().all(|b| b.is_ascii_digit())),
        None => false,
    }
}

/// Whether a name as written may cover `port` or some of its bits: the port's name, its bit 0,
/// or a bit pattern such as `w_flit_i[1*]` whose name part matches the port.
fn covers_port(name: &str, port: &str) -> bool {
    if glob_match(name, port) || glob_match(name, &format!("{}[0]", port)) {
        return true;
    }
    match name.strip_suffix(']').and_then(|rest| rest.rfind('[').map(|open| &rest[..open])) {
        Some(base) => glob_match(base, port),
        None => false,
    }
}

/// The partition SDC with the values of its budget commands set to the tightest planned budget
/// over the master's instances, with the -min values of `corner`. Other lines are kept as they
/// are.
pub fn rewrite(sdc: &Sdc, budgets: &[PortBudget], corner: Corner) -> Result<String> {
    let lines: Vec<&str> = sdc.text.lines().collect();
    let mut replaced: Vec<Option<String>> = vec![None; lines.len() + 1];
    let mut skip = vec![false; lines.len() + 1];
    for delay in &sdc.delays {
        let matching: Vec<&PortBudget> = budgets
            .iter()
            .filter(|b| b.master == sdc.name && b.kind == delay.kind)
            .filter(|b| delay.ports.iter().any(|p| covers_port(p, &b.port)))
            .collect();
        if matching.is_empty() {
            continue;
        }
        let command = &sdc.commands[delay.command];
        let name = match delay.kind {
            DelayKind::Input => "set_input_delay",
            DelayKind::Output => "set_output_delay",
        };

        // one budget line per planned port; a command that may cover other ports as well stays
        // as given ahead of them, since a later delay on the same port replaces it
        let mut ports: Vec<&str> = matching.iter().map(|b| b.port.as_str()).collect();
        ports.sort();
        ports.dedup();
        let covered = delay.ports.iter().all(|p| ports.iter().any(|port| names_port(p, port)));
        let mut text = String::new();
        if !covered {
            for line in command.first_line..=command.last_line.min(lines.len()) {
                text += lines[line - 1];
                text.push('\n');
            }
        }
        for port in &ports {
            let own: Vec<&&PortBudget> = matching.iter().filter(|b| b.port == *port).collect();
            let max = own.iter().map(|b| b.max_ps).fold(f64::MIN, f64::max);
            let min = own.iter().map(|b| b.min_ps[corner as usize]).fold(f64::MAX, f64::min);
            if own.iter().any(|b| !b.max_ps.is_finite() || !b.min_ps[corner as usize].is_finite()) {
                return Err(Error::internal(format!("no {} budget for {} of {} at the {} corner", name, port, sdc.name, corner.name())));
            }
            let target = if own[0].width == 1 {
                port.to_string()
            } else {
                format!("{}[*]", port)
            };
            if delay.max.is_some() {
                text += &format!("{} -clock {} -max {} [get_ports {{{}}}]\n", name, delay.clock, format_ps(max), target);
            }
            if delay.min.is_some() {
                text += &format!("{} -clock {} -min {} [get_ports {{{}}}]\n", name, delay.clock, format_ps(min), target);
            }
        }
        let first = command.first_line;
        let sharing = sdc.commands.iter().filter(|c| c.first_line <= command.last_line && c.last_line >= first).count();
        if sharing > 1 {
            return Err(Error::at(&sdc.file, first, format!("{} shares its line with another command; put it on its own line", name)));
        }
        let entry = replaced[first].get_or_insert_with(String::new);
        entry.push_str(&text);
        for line in first + 1..=command.last_line.min(lines.len()) {
            skip[line] = true;
        }
    }
    let mut out = String::new();
    for (index, line) in lines.iter().enumerate() {
        let number = index + 1;
        if skip[number] {
            continue;
        }
        match &replaced[number] {
            Some(text) => out.push_str(text),
            _ => {
                out.push_str(line);
                out.push('\n');
            }
        }
    }
    Ok(out)
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn tightest_budget_over_instances_replaces_the_value() {
        let text = "create_clock -name clk -period 600 [get_ports clk]\n\
                    set_output_delay -clock clk -max 250 \\\n    [get_ports {e_flit_o[*]}]\n\
                    set_input_delay -clock clk -max 300 [get_ports {w_flit_i[*]}]\n\
                    set_input_delay -clock clk -min 20 [get_ports {w_flit_i[*]}]\n";
        let sdc = crate::sdc::read_str("tile.sdc", "tile", text).unwrap();
        let budgets = vec![
            budget("u_tile_0_0", "e_flit_o", DelayKind::Output, 180.0, [-40.0, 5.0]),
            budget("u_tile_1_0", "e_flit_o", DelayKind::Output, 210.5, [-45.0, 10.0]),
            budget("u_tile_1_0", "w_flit_i", DelayKind::Input, 320.0, [30.0, 12.0]),
        ];
        let out = rewrite(&sdc, &budgets, Corner::Fast).unwrap();
        let lines: Vec<&str> = out.lines().collect();
        assert_eq!(lines[0], "create_clock -name clk -period 600 [get_ports clk]");
        assert_eq!(lines[1], "set_output_delay -clock clk -max 210.5 [get_ports {e_flit_o[*]}]");
        assert_eq!(lines[2], "set_input_delay -clock clk -max 320.0 [get_ports {w_flit_i[*]}]");
        assert_eq!(lines[3], "set_input_delay -clock clk -min 12.0 [get_ports {w_flit_i[*]}]");
        assert_eq!(lines.len(), 4);
        crate::sdc::read_str("out.sdc", "tile", &out).unwrap();
        let shared = crate::sdc::read_str("s.sdc", "tile", "set_input_delay -clock clk 1 [get_ports {w_flit_i[0]}]; set_load 1 x\n").unwrap();
        assert!(rewrite(&shared, &budgets, Corner::Fast).unwrap_err().message.contains("own line"));
    }

    fn budget(inst: &str, port: &str, kind: DelayKind, max: f64, min: [f64; 2]) -> PortBudget {
        PortBudget { master: "tile".into(), inst: inst.into(), port: port.into(), width: 8, kind, max_ps: max, min_ps: min }
    }

    #[test]
    fn command_on_planned_bits_alone_is_replaced() {
        let text = "set_input_delay -clock clk -min 0 [get_ports {w_flit_i[1] w_flit_i[0]}]\n\
                    set_input_delay -clock clk -max 300 [get_ports {w_flit_i[1] rst_ni}]\n\
                    set_input_delay -clock clk -max 300 [get_ports {w_flit_i[1] w_flit_i[?]}]\n";
        let sdc = crate::sdc::read_str("tile.sdc", "tile", text).unwrap();
        let budgets = vec![budget("u_tile_1_0", "w_flit_i", DelayKind::Input, 320.0, [30.0, 12.0])];
        let out = rewrite(&sdc, &budgets, Corner::Fast).unwrap();
        let lines: Vec<&str> = out.lines().collect();
        assert_eq!(lines[0], "set_input_delay -clock clk -min 12.0 [get_ports {w_flit_i[*]}]");
        assert_eq!(lines[1], "set_input_delay -clock clk -max 300 [get_ports {w_flit_i[1] rst_ni}]");
        assert_eq!(lines[2], "set_input_delay -clock clk -max 320.0 [get_ports {w_flit_i[*]}]");
        assert_eq!(lines[3], "set_input_delay -clock clk -max 300 [get_ports {w_flit_i[1] w_flit_i[?]}]");
        assert_eq!(lines[4], "set_input_delay -clock clk -max 320.0 [get_ports {w_flit_i[*]}]");
        assert_eq!(lines.len(), 5);
    }

    #[test]
    fn each_corner_gets_its_own_minimum_and_the_same_maximum() {
        let text = "set_output_delay -clock clk -max 250 [get_ports {e_flit_o[*]}]\n\
                    set_output_delay -clock clk -min -100 [get_ports {e_flit_o[*]}]\n\
                    set_input_delay -clock clk -min 20 [get_ports {w_flit_i[*]}]\n";
        let sdc = crate::sdc::read_str("tile.sdc", "tile", text).unwrap();
        let budgets = vec![
            budget("u_tile_0_0", "e_flit_o", DelayKind::Output, 180.0, [-40.0, 5.0]),
            budget("u_tile_1_0", "e_flit_o", DelayKind::Output, 210.5, [-45.0, 10.0]),
            budget("u_tile_1_0", "w_flit_i", DelayKind::Input, 320.0, [31.5, 12.0]),
        ];
        let slow = rewrite(&sdc, &budgets, Corner::Slow).unwrap();
        let fast = rewrite(&sdc, &budgets, Corner::Fast).unwrap();
        let expected = |min_out: &str, min_in: &str| {
            format!(
                "set_output_delay -clock clk -max 210.5 [get_ports {{e_flit_o[*]}}]\n\
                 set_output_delay -clock clk -min {} [get_ports {{e_flit_o[*]}}]\n\
                 set_input_delay -clock clk -min {} [get_ports {{w_flit_i[*]}}]\n",
                min_out, min_in
            )
        };
        assert_eq!(slow, expected("-45.0", "31.5"));
        assert_eq!(fast, expected("5.0", "12.0"));

        // a budget the plan could not work out stops the run rather than reach the file
        let mut broken = budgets.clone();
        broken[2].min_ps[0] = f64::NAN;
        assert!(rewrite(&sdc, &broken, Corner::Slow).unwrap_err().message.contains("w_flit_i"));
        assert!(rewrite(&sdc, &broken, Corner::Fast).is_ok());
    }
}
