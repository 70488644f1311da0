# CI stops at the legal placement, where sign-off measures no power, so power_mw is judged by make signoff only
