# Deliberate fault for the reset X check: the ingest state register loses its reset value
/^      state <= EXPECT_HEADER;$/d
