set ::so::odb "tests/cases/reports/other_database/judged.odb"
