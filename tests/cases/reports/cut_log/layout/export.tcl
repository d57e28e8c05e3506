set ::so::odb "tests/cases/reports/cut_log/database.odb"
