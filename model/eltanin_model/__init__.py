"""Bit-exact reference model and trace generator of eltanin-tp."""
