# Working on Tern-SA

## Locked files

The limits of every level (`signoff/*.limits.toml`) and, during a job that
pushes speed, power or area, the testbench (`tb/`) are locked: they are
the specification's, and the project never edits them. Copy them unchanged
from the lock folder over the checkout, leaving its pending list out, and
let sign-off compare them:

```
rsync -rl --exclude pending LOCK/ .
signoff lock
```

A locked check that a later change makes fail stays in, and is listed in
`signoff/pending` with its figure and reason. A reason that starts with
`tool:` names a fault of the sign-off command itself, with the project's
stand-in check.

## Grades and build folders

`GRADE=900` (default) and `GRADE=1ghz` select the speed grade of every flow,
view, release and check target (`flow/grade.mk`). Each grade has its own
build, views and release folders, so the two grades' flows can run side by
side at their pinned thread counts (`FLOW_CORES`, 7 each, and
`SIGNOFF_CORES`). One build folder takes one make at a time: a pair target
also builds its grade's instance, so it must not run beside that grade's
own flow. `build/` is a link to a folder outside the checkout and is never
committed; a stage redoes itself when its inputs' content changes.

## Runs

Every run that is read gets a name and a row in `runs/runs.rst`, and its
record under `runs/` gives the commands, the lines read from the reports
and what was not checked. Give every `signoff run --only` its own `--out`,
since a run empties its folder.
