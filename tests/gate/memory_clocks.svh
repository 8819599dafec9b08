// =============================================================================
// memory_clocks.svh : no memory clocks, so the scan bench skips them
// =============================================================================
// Releases before 2.2 clock every memory in shift. The release's own header,
// written by scripts/memory_clocks.py, is found first on the include path.
