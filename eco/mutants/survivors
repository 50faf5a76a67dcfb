ring_clear_no_reset  ring_clear loses its ring reset. A ring reset of at least 30 ns, which the specification requires, always ends with edges at which round_done is high, and those drop ring_clear and reload config_hold before the first request after release, so no port shows the difference. Proved by make eco-formal: under ring resets of three clk_ring edges or more no output of the register ring's logic differs from the patched design (the proof fails, as check-eco-formal-faults requires, when shorter later resets are allowed).
