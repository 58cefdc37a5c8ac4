Layout pictures
===============

The pictures here are drawn by ``make doc-pictures`` from the placed layouts of
the tile and the cluster, with the wires and the power grid hidden.
