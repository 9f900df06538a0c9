dataflow-6
==========

A try at keeping every port's timing within 10 ps of release 1.1: the layout
of ``dataflow-5`` with the flow's port budgets tightened, for each port, by its
setup slack at SS and its hold slack at FF in the 1.1 view checks, less 10 ps.
Sign-off keeps the specification's budgets. Working tree on top of commit
``b300c79``.

================================  ==============  ==============
figure, mode func                 ``dataflow-5``  this run
================================  ==============  ==============
setup WNS at SS, routed           +35.0 ps        -41.8 ps
setup WNS at SS, after the ECO    +35.0 ps        -41.8 ps
hold WNS at FF, after the ECO     +3.5 ps         -0.2 ps
================================  ==============  ==============

Against the tightened budgets the routed design read -54.8 ps, and the ECO
stage's hold step left 198 ends under its margin, most of them ``cor_data``
outputs, whose tightened hold could not be met without breaking their setup.

The correction port's outputs had 218 to 257 ps of setup slack in 1.1, where
the correction buffer stood at the pins. Timing-driven placement pulled the
port logic towards the pins at the cost of the internal paths, and repair
could not give either back. The try was dropped, and the integration note
lists the ports whose slack moves by more than 10 ps.
