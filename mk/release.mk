# CHECKS ADDED TO SIGN-OFF AND CI
# The runs on the own SRAM models, the port-path check and the tilted-spectrum fault join the
# own checks of make signoff, and of CI, which needs no layout for them.

OWN_CHECKS       += unit-sram check-port-paths
OWN_CHECK_FAULTS += unit-sram-fault check-tilt-fault check-port-paths-fault
CI_OWN_CHECKS    := unit-sram unit-sram-fault check-tilt-fault check-port-paths check-port-paths-fault
