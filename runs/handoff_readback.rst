Hand-off readback of r2 and d1
==============================

The hand-off views were first written from the routed layout of r2 (commit
e7b01e4) and read back as an integrator reads them: a timer with only the
hand-off netlist, SPEF and plain SDC and the kit's Liberty (flat), and
OpenROAD with the technology LEF, the block's LEF and its timing model in
a wrapper (model), in both modes at SS and FF. Port timing is compared at
both ends of every bus and at every other port: for inputs the latest
(setup) and earliest (hold) arrival that the pin allows, and for outputs
the late and early clock to output. The tolerance is 5 ps, the hold margin
that the flow repairs to, so that a model error cannot hide a hold miss at
the top.

Plain constraints
-----------------

The committed constraints take each port budget from the register clock
pin that is nearest the mean clock arrival of its domain, found at run
time. No Liberty model has that pin, so each plain SDC holds the pin's
arrival at its own corner as a number: the late arrival is added to every
``-max`` input delay and taken from every ``-max`` output delay, and the
early one likewise for ``-min``. The numbers come from the timer, because
the layout tool's arrival at the same pin was 1.5 ps off (326.86 against
328.40 ps late at SS). Port slacks under the plain and the committed
constraints agreed within 0.001 ps at all 757 ports, in every mode and
corner, on every readback below.

First readback, r2's views
--------------------------

The readback failed on 9 of 104 comparisons::

    func   fabric stream        setup       −8.7 (SS)   −4.0 (FF)   FAIL
    func   fabric stream        hold        +14.4       +8.3        FAIL
    func   fabric stream        early       −16.6       −8.5        FAIL
    shift  test (scan_in[15])   setup       −6.0        −7.0        FAIL
    shift  test (scan_in[15])   hold        −11.0       −7.8        FAIL

The fabric stream's models agreed with the layout tool's own flat timing
(``cfg_in_ready`` early 596.9 ps against 596.5 ps in the model), and the
timer found 613.1 ps. The layout tool times the inputs of a gate that
carry one signal as switching together, and the multi-input gate ahead of
``cfg_in_ready`` (an OA331 with the same net on several inputs) came out
17 ps faster than in the timer. The models and the timing report now time
each input on its own (the document "Tools", section "Steps"), and the
fabric stream then agreed within 3.6 ps.

The scan inputs stayed apart by up to 11 ps, optimistic for hold. Their
first cells stood 90 to 110 um from their pins (``scan_in[15]``'s repair
buffer 106 um), so the chip's driver drives that wire, and the model
reduces it to a pin capacitance. Once the readback also timed the
registers behind the clock gates in shift (below), ``scan_in[0]`` showed
the same, 8.8 ps at SS.

In shift mode the timer had left the registers behind the clock gates
untimed (3,083 endpoints), because the kit lets a gate's clock through
only "when ENA or SE". The readback now reads the gates without that
condition, as the sign-off does, and the views are written the same way.

Second readback, d1
-------------------

Placement now buffers at the pin every input whose nearest load is over
50 um away (39 inputs), and the layout was rebuilt as d1 from the same
netlist. The sign-off's slack check on d1 gave setup +28.7 ps and hold
+7.7 ps. The readback then passed::

    handoff readback: PASS (112 comparisons within 5 ps, 64 bound ports listed)

The largest difference is the hold of ``scan_in[15]`` in shift at SS,
−2.9 ps. The 64 ports that only ``set_max_delay -ignore_clock_latency``
bounds (the resets, the scan ports in the functional mode and every
functional port in shift) are listed and not judged: a model's arcs carry
the clock tree's latency, which the bound leaves out, so they read 112 to
385 ps later in the model than flat.

``make handoff-cases``, run on d1's views, spoils a copy of the functional
SDC at SS, and the readback failed on each copy with the expected message: a misspelt
``rx_valid``::

    FAIL flat_func_SS: reading the constraints: Warning 366: flat_func_SS.sdc line 42, port 'rx_valld' not found.

and a dropped late budget of the taps, which left ``tap_coef[0]`` and the
rest of the bus unconstrained.

The release run r3 rebuilt d1's layout and passed the same readback
(runs/signoff_r3.rst).

Not checked: the GDS against the LEF, the models' pin capacitances and
limits, and the models in a real top.
