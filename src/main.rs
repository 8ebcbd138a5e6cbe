use busplan::model::{Error, Options, Result};
use std::path::Path;

const USAGE: &str = "usage:
  busplan plan --lef FILE... --def FILE --lib-slow FILE... --lib-fast FILE...
               --sdc MODE=FILE... --partition-sdc MASTER=FILE... --rc FILE --rules FILE
               --bus FILE [--previous FILE] [--degree N] [--skew PS]
               [--setup-margin PS] [--hold-margin PS] [--detour F]
               [--stage-model ceff|bound] [--early-model ceff|share]
               [--gcell UM] [--layers LO-HI] [--track-share F] [--row-share F]
               [--dont-use GLOB...] [--threads N] [--time-limit S]
               [--slew-margin PCT] [--cap-margin PCT] [--max-wire-length UM]
               [--local-reach UM] [--local-latency PS] [--fast-latency PS]
               [--hold-reach UM] --out DIR
  busplan replay --plan FILE --out FILE
  busplan report FILE";

fn pair(option: &str, value: &str) -> Result<(String, String)> {
    value
        .split_once('=')
        .filter(|(a, b)| !a.is_empty() && !b.is_empty())
        .map(|(a, b)| (a.to_string(), b.to_string()))
        .ok_or_else(|| Error::usage(format!("{} takes NAME=FILE, not '{}'", option, value)))
}

fn number<T: std::str::FromStr>(option: &str, value: &str) -> Result<T> {
    value.parse::<T>().map_err(|_| Error::usage(format!("{}: bad number '{}'", option, value)))
}

/// Values of an option that may be repeated or followed by several values.
fn values(args: &[String], i: &mut usize) -> Vec<String> {
    let mut out = Vec::new();
    while *i + 1 < args.len() && !args[*i + 1].starts_with("--") {
        *i += 1;
        out.push(args[*i].clone());
    }
    out
}

fn plan(args: &[String]) -> Result<()> {
    let mut options = Options::default();
    let mut out = None;
    let mut dont_use: Option<Vec<String>> = None;
    let mut i = 0;
    while i < args.len() {
        let option = args[i].clone();
        let list = values(args, &mut i);
        let single = || -> Result<String> {
            if list.len() != 1 {
                return Err(Error::usage(format!("{} takes one value", option)));
            }
            Ok(list[0].clone())
        };
        let many = || -> Result<Vec<String>> {
            if list.is_empty() {
                return Err(Error::usage(format!("{} needs a value", option)));
            }
            Ok(list.clone())
        };
        match option.as_str() {
            "--lef" => options.lef.extend(many()?),
            "--def" => options.def = single()?,
            "--lib-slow" => options.lib_slow.extend(many()?),
            "--lib-fast" => options.lib_fast.extend(many()?),
            "--sdc" => {
                for v in many()? {
                    options.sdc.push(pair(&option, &v)?);
                }
            }
            "--partition-sdc" => {
                for v in many()? {
                    options.partition_sdc.push(pair(&option, &v)?);
                }
            }
            "--rc" => options.rc = single()?,
            "--rules" => options.rules = single()?,
            "--bus" => options.bus = single()?,
            "--previous" => options.previous = Some(single()?),
            "--out" => out = Some(single()?),
            "--degree" => options.degree = number(&option, &single()?)?,
            "--skew" => options.skew_ps = number(&option, &single()?)?,
            "--setup-margin" => options.setup_margin_ps = number(&option, &single()?)?,
            "--hold-margin" => options.hold_margin_ps = number(&option, &single()?)?,
            "--detour" => options.detour = number(&option, &single()?)?,
            "--stage-model" => {
                options.stage_model = single()?;
                if !matches!(options.stage_model.as_str(), "ceff" | "bound") {
                    return Err(Error::usage("--stage-model must be ceff or bound"));
                }
            }
            "--early-model" => {
                options.early_model = single()?;
                if !matches!(options.early_model.as_str(), "ceff" | "share") {
                    return Err(Error::usage("--early-model must be ceff or share"));
                }
            }
            "--gcell" => options.gcell_um = number(&option, &single()?)?,
            "--track-share" => options.track_share = number(&option, &single()?)?,
            "--row-share" => options.row_share = number(&option, &single()?)?,
            "--threads" => options.threads = number(&option, &single()?)?,
            "--time-limit" => options.time_limit_s = number(&option, &single()?)?,
            "--slew-margin" => options.slew_margin = number(&option, &single()?)?,
            "--cap-margin" => options.cap_margin = number(&option, &single()?)?,
            "--max-wire-length" => options.max_wire_length_um = Some(number(&option, &single()?)?),
            "--local-reach" => options.local_reach_um = number(&option, &single()?)?,
            "--local-latency" => options.local_latency_ps = number(&option, &single()?)?,
            "--fast-latency" => options.fast_latency_ps = Some(number(&option, &single()?)?),
            "--hold-reach" => options.hold_reach_um = number(&option, &single()?)?,
            "--dont-use" => dont_use.get_or_insert_with(Vec::new).extend(many()?),
            "--layers" => {
                let v = single()?;
                let (low, high) =
                    v.split_once('-').ok_or_else(|| Error::usage(format!("--layers takes LOW-HIGH, not '{}'", v)))?;
                options.layer_low = low.to_string();
                options.layer_high = high.to_string();
            }
            other => return Err(Error::usage(format!("unknown option '{}'", other))),
        }
        i += 1;
    }
    if let Some(list) = dont_use {
        options.dont_use = list;
    }
    let missing = [
        ("--lef", options.lef.is_empty()),
        ("--def", options.def.is_empty()),
        ("--lib-slow", options.lib_slow.is_empty()),
        ("--lib-fast", options.lib_fast.is_empty()),
        ("--sdc", options.sdc.is_empty()),
        ("--partition-sdc", options.partition_sdc.is_empty()),
        ("--rc", options.rc.is_empty()),
        ("--rules", options.rules.is_empty()),
        ("--bus", options.bus.is_empty()),
        ("--out", out.is_none()),
    ];
    if let Some((name, _)) = missing.iter().find(|(_, m)| *m) {
        return Err(Error::usage(format!("{} is required", name)));
    }
    if !(options.time_limit_s > 0.0) {
        return Err(Error::usage("--time-limit must be positive"));
    }
    if options.degree < 2 {
        return Err(Error::usage("--degree must be at least 2"));
    }
    for (name, margin) in [("--slew-margin", options.slew_margin), ("--cap-margin", options.cap_margin)] {
        if !(0.0..100.0).contains(&margin) {
            return Err(Error::usage(format!("{} must be at least 0 and below 100 percent", name)));
        }
    }
    if let Some(length) = options.max_wire_length_um {
        if !(length > 0.0) {
            return Err(Error::usage("--max-wire-length must be positive"));
        }
    }
    if let Some(value) = options.fast_latency_ps {
        if !(value >= 0.0 && value.is_finite()) {
            return Err(Error::usage("--fast-latency must be a number of at least 0"));
        }
    }
    for (name, value) in [
        ("--local-reach", options.local_reach_um),
        ("--local-latency", options.local_latency_ps),
        ("--hold-reach", options.hold_reach_um),
        ("--setup-margin", options.setup_margin_ps),
        ("--hold-margin", options.hold_margin_ps),
    ] {
        if !(value >= 0.0 && value.is_finite()) {
            return Err(Error::usage(format!("{} must be a number of at least 0", name)));
        }
    }
    if !(options.detour >= 1.0 && options.detour.is_finite()) {
        return Err(Error::usage("--detour must be a number of at least 1"));
    }
    for (name, share) in [("--track-share", options.track_share), ("--row-share", options.row_share)] {
        if !(share > 0.0 && share <= 1.0) {
            return Err(Error::usage(format!("{} must be in (0, 1]", name)));
        }
    }

    let inputs = busplan::load(&options)?;
    let result = busplan::plan::run(&inputs)?;
    let files = busplan::render(&inputs, &result)?;
    let out = out.unwrap();
    busplan::write_outputs(Path::new(&out), &files)?;
    let open = result.links.iter().filter(|l| l.status == busplan::model::LinkStatus::Open).count();
    println!("busplan: {} links, {} open, {} changes, written to {}", result.links.len(), open, result.changes.len(), out);
    let plan_file = busplan::output::plan_json::plan_file(&inputs, &result)?;
    println!("busplan: {}", busplan::output::report::status(&plan_file));
    Ok(())
}

fn replay(args: &[String]) -> Result<()> {
    let (mut plan_path, mut out) = (None, None);
    let mut i = 0;
    while i < args.len() {
        match (args[i].as_str(), args.get(i + 1)) {
            ("--plan", Some(v)) => plan_path = Some(v.clone()),
            ("--out", Some(v)) => out = Some(v.clone()),
            (other, _) => return Err(Error::usage(format!("unknown or incomplete option '{}'", other))),
        }
        i += 2;
    }
    let plan_path = plan_path.ok_or_else(|| Error::usage("--plan is required"))?;
    let out = out.ok_or_else(|| Error::usage("--out is required"))?;
    let plan = busplan::output::plan_json::read(&plan_path)?;
    let text = busplan::output::replay::to_string(&plan);
    let out = Path::new(&out);
    let temporary = out.with_extension(format!("busplan-tmp-{}", std::process::id()));
    std::fs::write(&temporary, text).map_err(|e| Error::input(format!("cannot write {}: {}", temporary.display(), e)))?;
    std::fs::rename(&temporary, out).map_err(|e| {
        let _ = std::fs::remove_file(&temporary);
        Error::input(format!("cannot write {}: {}", out.display(), e))
    })
}

fn report(args: &[String]) -> Result<()> {
    if args.len() != 1 {
        return Err(Error::usage("report takes one plan.json"));
    }
    let plan = busplan::output::plan_json::read(&args[0])?;
    print!("{}", busplan::output::report::to_string(&plan));
    Ok(())
}

fn main() {
    let args: Vec<String> = std::env::args().skip(1).collect();
    let result = match args.first().map(|s| s.as_str()) {
        Some("plan") => plan(&args[1..]),
        Some("replay") => replay(&args[1..]),
        Some("report") => report(&args[1..]),
        Some("-h") | Some("--help") | Some("help") => {
            println!("{}", USAGE);
            Ok(())
        }
        _ => Err(Error::usage(format!("expected a command\n{}", USAGE))),
    };
    if let Err(e) = result {
        eprintln!("busplan: error: {}", e);
        std::process::exit(e.exit_code());
    }
}
