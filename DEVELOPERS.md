# Working on Cartmel-OFE

## Build folder

Every result goes under `build/`, which is never committed. Make it a link to a
folder on a local disk with room for about 15 GB (a whole sign-off of
every level left 11 GB), and start it empty for a
release run or a check of a fresh clone:

    mkdir -p /var/cache/cartmel-build
    ln -sfn /var/cache/cartmel-build build

A stage reruns when the content of its inputs changes, not their dates. Each
stage keeps a hash of its inputs beside its database, so a fresh checkout over
an existing build folder reruns only the GDS merges and the pictures.

## Targets

| Target | What it does |
|---|---|
| `make ci` | The test command: port budgets regenerated, sign-off's source checks at every level, the lane through placement with its equivalence proof, early sign-off of every level (18 minutes from a fresh clone on 15 cores) |
| `make layout` | Every level to GDS, partitions first |
| `make signoff` | `make layout`, then the sign-off command at every level, the scan shift simulation and the own checks |
| `make handoff` | The views for chip integration in `build/handoff` |
| `make own-checks` | The project's own checks beside the sign-off |

`make signoff SIGNOFF_FLAGS=--release` runs every level with the release bars.
The sign-off at one level can take 36 GB of memory, so run one level at a time.
While working, run `signoff run signoff/LEVEL.toml --only GROUPS --out
build/signoff/NAME` with a folder of its own, since a run empties its folder.

## Threads

`THREADS` (default 8) sets the layout stages' thread count and `CHECK_THREADS`
(default 4) that of the own checks. Pin them when you compare runs, because a
different count can give a different layout.

## Records

After a whole run that moves the figures, run the level with `--record` and
commit runs/signoff.csv. Add a row to the table in runs/runs.rst and a short
record of any run that decided something, failed runs too. The README states
what is signed off and open, and names the commit its figures come from.

## Tools

tools/README.rst lists the synthesis, place-and-route, simulation and
equivalence tools with their versions and the steps each one runs. Their names,
commands and messages stand only in tools/, in commits of their own.
