odb::dbObstruction_destroy $::field_m7_obstruction
