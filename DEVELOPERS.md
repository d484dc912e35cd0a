# Weiser-CTE: working on the build

The flow writes everything under `build/flow`. A full `make signoff` takes about four and a half hours on 8
threads and its detailed routes peak at about 34 GB, so the build folder belongs on a disk that survives a restart
of the shell, and the run belongs in the background.

## Build folder

`build/` is not part of the repository. Link it to a cache folder before the first run, so that a fresh clone and a
release run both start from an empty folder:

    mkdir -p /var/cache/weiser_cte/NAME
    ln -s /var/cache/weiser_cte/NAME build

Every stage records the hash of its inputs (files and settings) in `build/flow/STAGE.hash`, and it runs again only
when that hash changes. A make that stopped part way, for instance because the machine was restarted, is continued
by running the same target at the same commit in the same folder: the stages that finished are found up to date,
and the record of such a run gives the stage hashes.

## Runs

    nohup make signoff THREADS=8 > build/signoff_run.log 2>&1 &

`THREADS` pins the thread count, and a run repeats exactly only at the same count. Two runs of 8 threads do not fit
in 48 GB while both are in detailed routing. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

## Studies

These scripts compare an estimate with the routed extraction. Each runs one step a session, with `BUILD` naming the
build folder and the flow settings of `flow/config.mk` in the environment:

| script | compares | steps |
| --- | --- | --- |
| `scripts/route_correlation.tcl` | global route estimate (`grt.odb`) against the extraction of `route.odb` (`ROUTE_SPEF`) | `routed`, `estimate`, `tables` |
| `scripts/route_correlation.tcl` with `ROUTE_STUDY_KIND=eco` | the ECO's estimate, rebuilt on its routed database (`ECO_ODB`) from the extraction it read (`OLD_SPEF`) and a placement estimate of the nets it changed, joined by `scripts/filter_spef.py` into `ESTIMATE_SPEF`, against that database's extraction (`ROUTE_SPEF`) | `routed`, `estimate`, `tables` |
| `scripts/eco_correlation.tcl` | the ECO repair's estimate against the extraction of its routed database (release 1.0's ECO) | `repair`, `routed`, `rc`, `tables` |
| `scripts/fit_layer_rc.py` | writes `flow/wire_rc.tcl` from a routed database and its extraction, and compares an estimate's SPEF with it by fanout | one |

`flow/wire_rc.tcl` is generated: after a change that moves the wiring of the block much, fit it again from the
new routed database and its extraction, and say in the commit which run it came from.
