pub mod busfile;
pub mod def;
pub mod fingerprint;
pub mod geom;
pub mod grid;
pub mod lef;
pub mod liberty;
pub mod model;
pub mod output;
pub mod rc;
pub mod sdc;
pub mod text;

// planner
pub mod corridor;
pub mod credit;
pub mod delay;
pub mod plan;
pub mod stage;
pub mod tree;

use model::{Design, Error, Inputs, Options, Plan, Result};
use std::collections::BTreeMap;
use std::path::{Path, PathBuf};

/// Reads and cross-checks every input named by the options.
pub fn load(options: &Options) -> Result<Inputs> {
    let lef = lef::Lef::read_files(&options.lef)?;
    let mut technology = lef.technology;
    let floorplan = def::read_file(&options.def)?;
    if floorplan.dbu_per_micron != technology.dbu_per_micron {
        return Err(Error::at(
            &options.def,
            0,
            format!("UNITS DISTANCE MICRONS {} differs from the LEF's {}", floorplan.dbu_per_micron, technology.dbu_per_micron),
        ));
    }
    for component in &floorplan.components {
        if !lef.macros.contains_key(&component.master) {
            return Err(Error::at(&options.def, 0, format!("component {}: master {} is in no LEF", component.name, component.master)));
        }
    }
    let design = Design { floorplan, macros: lef.macros };

    let slow = liberty::read_files(&options.lib_slow, &options.dont_use)?;
    let fast = liberty::read_files(&options.lib_fast, &options.dont_use)?;

    let layer_rc = rc::read_layer_rc(&options.rc)?;
    let rules = rc::read_rules(&options.rules)?;
    rc::apply(&mut technology, &layer_rc, &rules, &options.layer_low, &options.layer_high, &options.rc)?;

    let buses = busfile::read_file(&options.bus)?;
    busfile::check_against(&buses, &design)?;

    let mut modes = Vec::new();
    for (mode, file) in &options.sdc {
        let sdc = sdc::read_file(file, mode)?;
        if sdc.clock(&buses.clock).is_none() {
            return Err(Error::at(file, 0, format!("mode {} defines no clock named {}", mode, buses.clock)));
        }
        modes.push(sdc);
    }
    let mut partition_sdcs = BTreeMap::new();
    for (master, file) in &options.partition_sdc {
        if !design.macros.contains_key(master) {
            return Err(Error::usage(format!("--partition-sdc {}: no master of that name in the LEFs", master)));
        }
        let partition = sdc::read_file(file, master)?;
        // a port budget holds only at the derates the partition was checked with, and its
        // clock insertion delay is unknown here, so a wider top-level derate cannot be charged
        for mode in &modes {
            if mode.derate_late > partition.derate_late + 1e-9 || mode.derate_early < partition.derate_early - 1e-9 {
                return Err(Error::at(
                    file,
                    0,
                    format!(
                        "derates -early {} -late {} are narrower than mode {}'s -early {} -late {}, so the port budgets do not cover the partition's paths",
                        partition.derate_early, partition.derate_late, mode.name, mode.derate_early, mode.derate_late
                    ),
                ));
            }
        }
        partition_sdcs.insert(master.clone(), partition);
    }
    let previous = match &options.previous {
        Some(path) => Some(output::plan_json::read(path)?),
        None => None,
    };
    let database_sha256 = fingerprint::database_sha256(&design.floorplan);
    Ok(Inputs {
        options: options.clone(),
        technology,
        design,
        libraries: [slow, fast],
        buses,
        modes,
        partition_sdcs,
        previous,
        database_sha256,
    })
}

/// Every output file of a plan, by path relative to the output folder.
pub fn render(inputs: &Inputs, plan: &Plan) -> Result<Vec<(PathBuf, String)>> {
    output::check::check(inputs, plan)?;
    let plan_file = output::plan_json::plan_file(inputs, plan)?;
    let mut files = vec![
        (PathBuf::from("plan.json"), output::plan_json::to_string(&plan_file)?),
        (PathBuf::from("replay.tcl"), output::replay::to_string(&plan_file)),
        (PathBuf::from("report.txt"), output::report::to_string(&plan_file)),
    ];
    let die = inputs.design.floorplan.die;
    let size = inputs.technology.dbu(inputs.options.gcell_um);
    files.push((
        PathBuf::from("route.guide"),
        output::guides::to_string(&plan.guides, &inputs.technology, geom::Point::new(die.x0, die.y0), size, plan::Settings::default().corridor.band),
    ));
    // the plain file has the -min values of the fast corner, where hold is checked
    for (master, sdc) in &inputs.partition_sdcs {
        for corner in model::Corner::ALL {
            files.push((PathBuf::from("sdc").join(format!("{}_{}.sdc", master, corner.name())), output::sdc::rewrite(sdc, &plan.budgets, corner)?));
        }
        files.push((PathBuf::from("sdc").join(format!("{}.sdc", master)), output::sdc::rewrite(sdc, &plan.budgets, model::Corner::Fast)?));
    }
    Ok(files)
}

/// Writes files into `out` through a temporary folder inside it, so that a failure leaves `out`
/// as it was.
pub fn write_outputs(out: &Path, files: &[(PathBuf, String)]) -> Result<()> {
    let io = |what: &str, path: &Path, e: std::io::Error| Error::input(format!("{} {}: {}", what, path.display(), e));
    std::fs::create_dir_all(out).map_err(|e| io("cannot create", out, e))?;
    // a target that cannot be written must stop the run before the first file is moved
    for (relative, _) in files {
        let mut path = out.to_path_buf();
        let parts: Vec<_> = relative.components().collect();
        for (k, part) in parts.iter().enumerate() {
            path.push(part);
            let last = k + 1 == parts.len();
            if let Ok(meta) = std::fs::metadata(&path) {
                if meta.is_dir() == last {
                    let what = if last { "is a folder" } else { "is not a folder" };
                    return Err(Error::input(format!("cannot write {}: {} {}", out.join(relative).display(), path.display(), what)));
                }
            }
        }
    }
    let temporary = out.join(format!(".busplan-tmp-{}", std::process::id()));
    let result = (|| {
        for (relative, text) in files {
            let path = temporary.join(relative);
            if let Some(parent) = path.parent() {
                std::fs::create_dir_all(parent).map_err(|e| io("cannot create", parent, e))?;
            }
            std::fs::write(&path, text).map_err(|e| io("cannot write", &path, e))?;
        }
        for (relative, _) in files {
            let target = out.join(relative);
            if let Some(parent) = target.parent() {
                std::fs::create_dir_all(parent).map_err(|e| io("cannot create", parent, e))?;
            }
            std::fs::rename(temporary.join(relative), &target).map_err(|e| io("cannot move", &target, e))?;
        }
        Ok(())
    })();
    let _ = std::fs::remove_dir_all(&temporary);
    result
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn outputs_are_moved_only_when_all_are_written() {
        let out = std::env::temp_dir().join(format!("busplan-out-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&out);
        let files = vec![(PathBuf::from("plan.json"), "{}".to_string()), (PathBuf::from("sdc/tile.sdc"), "x\n".to_string())];
        write_outputs(&out, &files).unwrap();
        assert_eq!(std::fs::read_to_string(out.join("sdc/tile.sdc")).unwrap(), "x\n");

        // a file named like the sdc folder makes the second write fail: plan.json must stay old
        let failing = vec![(PathBuf::from("plan.json"), "new".to_string()), (PathBuf::from("plan.json/x"), "y".to_string())];
        assert!(write_outputs(&out, &failing).is_err());
        assert_eq!(std::fs::read_to_string(out.join("plan.json")).unwrap(), "{}");
        let leftovers: Vec<_> = std::fs::read_dir(&out).unwrap().filter_map(|e| e.ok()).filter(|e| e.file_name().to_string_lossy().starts_with(".busplan-tmp")).collect();
        assert!(leftovers.is_empty());
        std::fs::remove_dir_all(&out).unwrap();
    }

    #[test]
    fn top_level_derates_wider_than_a_partition_sdc_are_refused() {
        let unit = |name: &str| format!("{}/tests/cases/unit/{}", env!("CARGO_MANIFEST_DIR"), name);
        let dir = std::env::temp_dir().join(format!("busplan-derate-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&dir);
        std::fs::create_dir_all(&dir).unwrap();
        let wider = "\nset_timing_derate -early 0.90\nset_timing_derate -late 1.10\n";
        let copy = |name: &str, extra: &str| {
            let path = dir.join(name);
            std::fs::write(&path, std::fs::read_to_string(unit(name)).unwrap() + extra).unwrap();
            path.to_string_lossy().into_owned()
        };
        let mut options = Options {
            lef: vec![unit("tech.lef"), unit("cells.lef"), unit("blocks.lef")],
            def: unit("line.def"),
            lib_slow: vec![unit("unit_slow.lib")],
            lib_fast: vec![unit("unit_fast.lib")],
            sdc: vec![("func".into(), copy("top_func.sdc", wider)), ("test".into(), copy("top_test.sdc", wider))],
            partition_sdc: vec![("tile_unit".into(), unit("tile_unit.sdc")), ("root_unit".into(), unit("root_unit.sdc"))],
            rc: unit("line_rc.tcl"),
            rules: unit("unit.rules"),
            bus: unit("line.bus"),
            ..Options::default()
        };
        let error = load(&options).err().expect("wider top-level derates must be refused");
        assert_eq!(error.exit_code(), 1);
        assert!(error.message.contains("narrower than mode func"), "{}", error.message);

        options.partition_sdc = vec![("tile_unit".into(), copy("tile_unit.sdc", wider)), ("root_unit".into(), copy("root_unit.sdc", wider))];
        assert!(load(&options).is_ok());
        std::fs::remove_dir_all(&dir).unwrap();
    }
}
