# CHECKS ADDED TO SIGN-OFF AND CI
# The runs on the own SRAM models and the tilted-spectrum fault join the own checks of make
# signoff, and of CI, which needs no layout for them.

OWN_CHECKS       += unit-sram
OWN_CHECK_FAULTS += unit-sram-fault check-tilt-fault
CI_OWN_CHECKS    := unit-sram unit-sram-fault check-tilt-fault
