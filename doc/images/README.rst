Layout pictures
===============

The pictures here are drawn by ``make doc-pictures`` from the layouts of the
tile and the cluster in ``build/``, and scaled down.

==========================  ============================================================
Picture                     Content
==========================  ============================================================
``slv_cluster_placed.png``  placed cluster, wires and power grid hidden
``slv_tile_placed.png``     tile after global placement, wires and power grid hidden
``slv_cluster_routed.png``  routed cluster, the top's cells and signal wires
``slv_tile_routed.png``     routed tile, cells and signal wires
``slv_cluster_grid.png``    the top's power straps on M8 and M9 alone
==========================  ============================================================
