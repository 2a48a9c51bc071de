# pll keep-out blockages of the grid
global pll_grid_blockages
foreach blockage $pll_grid_blockages {
    odb::dbObstruction_destroy $blockage
}
puts "pdn: [llength $pll_grid_blockages] grid blockages around the PLL removed"
