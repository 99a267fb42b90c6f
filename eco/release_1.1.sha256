# Final DEF of the release 1.1 ECO, as built by run r8 from commit 27a7e3f. Release 1.1.1
# changed the rule of kept wires, and under the 1.1 rule (ECO_KEPT_WIRES=upper) the ECO stage
# must still build this layout bit for bit (make check-release-1.1-def).
7ae0332ff7a8b231509c9b67f7015d171dbbcf49dcd062241042b19346df24ac  build/eco-1.1/flow/final/sae.def
