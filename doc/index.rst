Vault restore engine
====================

The vault restore engine reads the vault images of a power-loss dump back from
four flash channels, checks every chunk, writes the good ones to DRAM and
rebuilds the cache directory. It is built in IHP SG13G2 as four channel
partitions and a top.

* The `implementation plan <plan.rst>`_ gives the design with its clocks,
  floorplan, power grid, budgets and verification plan.
* The `interface specification <interface.rst>`_ gives the ports, registers
  and behaviour, fully enough to verify the block from.
* The `design review <design_review.rst>`_ lists the faults found in the plan,
  their fixes and the tests that cover them.
* The `models <models.rst>`_ note describes the Murphi models of the chunk
  protocol and the directory pipeline, run by ``make model``.
* The `constraints <constraints.rst>`_ note gives the clocks, modes, port
  budgets and every timing exception of each level.
* The `flow <flow.rst>`_ note gives the make targets, the stages and the
  floorplan sizes.
* The `integration <integration.rst>`_ notes give the hand-off views and what
  the chip team needs to place, connect, time and test the block.
* The run records are in ``runs/``, with their table in ``runs/index.rst``.
