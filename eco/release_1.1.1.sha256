# Final DEF of the release 1.1.1 ECO, as built by run r9 from commit 4b22b3f. The ECO stage
# must still build this layout bit for bit (make check-release-1.1.1-def).
b7b64cbf51bb36edf24752abaf2183a6bd4714844f38e20226dac193d11b1b62  build/eco/flow/final/sae.def
