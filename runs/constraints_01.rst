Constraints against the sign-off limits
=======================================

Both SDC files were checked with ``signoff run --early`` on the database of the first placement
(:doc:`place_01`).

Reset synchronisers
-------------------

The first placement stopped at the flow's own check of unconstrained endpoints:

.. code-block:: text

   Warning: There are 20361 unconstrained endpoints.
     u_cfg_port_reset_sync.stage1$_DFF_P_/D
     u_cfg_reset_sync.stage1$_DFF_P_/D
     u_data_reset_sync.stage1$_DFF_P_/D

The resets are sampled by their synchronisers' first stage, so the raw reset ports reach a data pin.
The ``set_max_delay`` from the reset ports times those paths, but a port without an input delay
leaves the endpoint unconstrained for ``check_setup``. Both SDC files now give ``rst_n`` and
``cfg_rst_n`` a zero input delay on ``clk``, and the bound of 7.0 ns with the hold false path
stays as it was. The other 20,358 endpoints are the unconnected scan inputs of the unstitched scan
flops, which the flow's check and the early run both set aside.

Port entries
------------

The early run then passed ``constrained`` and ``exceptions`` but failed ``sdc``:

.. code-block:: text

   fail driver/func: cfg_clk, cfg_rst_n, clk and 1 more: driven by sg13g2_buf_4, and no
        [[timing.port]] gives its driver
   fail input_delay/shift: hit_data[0], ...: no [[timing.port]] gives input_ns
   fail driver/shift: cfg_clk, cfg_rst_n, clk and 313 more: driven by sg13g2_buf_4, and no
        [[timing.port]] gives its driver
   fail load/shift: hit_ready[0], ...: no [[timing.port]] gives load_ff (the SDC has 10)

The limits give port entries only in the functional mode and only for the four interfaces.
Dropping the drivers, loads and delays from the SDC does not help, since every input then lacks a
driving cell and the shift mode has inputs without delay. Two further port entries in the sign-off
configuration, one for every port in each mode, were tried in a copy of the configuration:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   modes = ["func"]
   driver = "sg13g2_buf_4"
   load_ff = 10

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 2.9]
   output_ns = [0.0, 2.9]
   driver = "sg13g2_buf_4"
   load_ff = 10

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 76 s
   PASS  exceptions   3 of 3 items passed, 76 s
   PASS  sdc          23 of 23 items passed, 77 s
   SIGNOFF PARTIAL straw_trigger (not signed off): 4 passed

Until the configuration carries such entries, the early run in CI fails on ``sdc``.
