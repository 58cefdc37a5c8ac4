"""Reference model of the solver cluster."""
