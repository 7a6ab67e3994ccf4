# Dowitcher-CE

Dowitcher-CE is a decision-directed multi-cell channel tracker for a TD-SCDMA
handset modem, hardened in IHP SG13G2 as an arrayable macro clocked at
163.84 MHz. Each copy takes its own carrier from the interleaved chip stream,
buffers one slot in two pages, seeds the 16 channel taps of up to four cells
from their midambles, and refines each cell's taps with an exponentially
weighted RLS engine, backward through the first data field and forward
through the second. One tap record per cell and symbol leaves on a 64-bit
AXI4-Stream, merged with the records of the copy below. The modem abuts three
copies in a column, one per carrier.

The layout picture and the measured figures are added as the runs complete.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C | 163.84 MHz | open | |

## Building and testing

You need the installed `signoff` command (the project's sign-off) and the
tools that tools/README.rst lists. The test command is

    make ci

which `.ci/run` calls. `make signoff` rebuilds the block from a clean
checkout to GDS and runs the whole sign-off.

## What is closed and what is open

Nothing is signed off yet. Open items stand in signoff/pending.
