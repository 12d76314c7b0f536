# VSS without its pins
foreach bpin [[$block findBTerm VSS] getBPins] {
    odb::dbBPin_destroy $bpin
}
