# Final DEF of release 1.0, as built by run r6 from commit 446572f. The ECO starts from this
# layout, so the frozen sources must still rebuild it bit for bit.
b99633d0cf643f80714952d68efc3448ff634aa6d789fb93e79622aaf7dc5a7d  build/flow/final/sae.def
